# =====================================================================
# floorplan.tcl    Die and core outline, rows and routing tracks
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 1_synth.odb

# ---------------------------------------------------------------------
# Cell and macro area
# ---------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::report [format "Standard-cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------

# The outline is fixed at the RTL freeze: route-6's core, sized then from
# the frozen RTL's synthesized area at 54% starting utilization.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width   [um [$site getWidth]]
set row_height   [um [$site getHeight]]
set core_width   $::env(CORE_WIDTH)
set core_height  $::env(CORE_HEIGHT)
foreach {length pitch} [list $core_width $site_width $core_height $row_height] {
  if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
    error "Core side $length um is not a whole number of $pitch um steps"
  }
}
set margin       $::env(CORE_MARGIN)
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $::env(MAKE_TRACKS)

set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $start_utilization]

save_stage 2_1_floorplan
