# =====================================================================
# macros.tcl    SRAM placement from the data flow, halos and taps
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

# Macro origins sit on the M4 pitch, so the pins land on routing tracks.
# x is rounded up and y down, which keeps the east neighbour clear and
# the north row inside the core.
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]

proc pitch_up {value} {
  return [um [expr {([dbu $value] + $::pitch - 1) / $::pitch * $::pitch}]]
}

proc pitch_down {value} {
  return [um [expr {[dbu $value] / $::pitch * $::pitch}]]
}

proc place_sram {name x y orient} {
  set x [pitch_up $x]
  set y [pitch_down $y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  utl::report [format "%-22s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

lassign [master_size fakeram7_64x256] buffer_width buffer_height
lassign [master_size fakeram_256x128] bank_width bank_height

# ---------------------------------------------------------------------
# West column: packet buffers and staging SRAMs
# ---------------------------------------------------------------------

# The ingress packet buffers (north) and the unfold staging SRAMs (south)
# stand on the west edge next to the net_in and net_out pins. Mirrored,
# their pins face east into the strip that holds the ingress parser and
# the unfold packetizer.
set stack_gap 1.08
set column_gap [expr {$core_top - $core_bottom - 4 * $buffer_height - 2 * $stack_gap}]
if {$column_gap < 14.0} {
  error [format "The west column leaves %.2f um between pb1 and st0, under the 14 um that a tapped row needs" $column_gap]
}

place_sram u_ingress.pb0.u_ram $core_left [expr {$core_top - $buffer_height}] MY
place_sram u_ingress.pb1.u_ram $core_left [expr {$core_top - 2 * $buffer_height - $stack_gap}] MY
place_sram u_unfold.st0.u_ram  $core_left [expr {$core_bottom + $buffer_height + $stack_gap}] MY
place_sram u_unfold.st1.u_ram  $core_left $core_bottom MY

# ---------------------------------------------------------------------
# Grid banks
# ---------------------------------------------------------------------

# Banks 2p and 2p+1 hold the two words of a flit, so every access uses
# one even and one odd bank. The even banks face channel ch1 and the odd
# banks face channel ch2, each channel holding the input registers and
# multiplexers of the four banks around it. A middle channel joins both
# with the accumulator lanes. The solver strip takes what is left on
# the east side.
set channel    $::env(CHANNEL_WIDTH)
set even_left  [pitch_up [expr {$core_left + $buffer_width + $::env(INGRESS_STRIP_WIDTH)}]]
set even2_left [pitch_up [expr {$even_left + $bank_width + $channel}]]
set odd_left   [pitch_up [expr {$even2_left + $bank_width}]]
set odd2_left  [pitch_up [expr {$odd_left + $bank_width + $channel}]]
set solver_width [expr {$core_right - $odd2_left - $bank_width}]
set middle_height [expr {$core_top - $core_bottom - 2 * $bank_height}]

foreach {name width} [list "ingress strip" $::env(INGRESS_STRIP_WIDTH) channel $channel "solver strip" $solver_width] {
  if {$width < 20.0} {
    error [format "The %s is %.2f um wide, under 20 um" $name $width]
  }
}
if {$middle_height < 20.0} {
  error [format "The middle channel is %.2f um high, under 20 um" $middle_height]
}
utl::report [format "Ingress strip %.2f um, channels %.2f um, solver strip %.2f um, middle channel %.2f um" \
    $::env(INGRESS_STRIP_WIDTH) $channel $solver_width $middle_height]

set north [expr {$core_top - $bank_height}]
set south $core_bottom

place_sram u_grid.g0.u_ram $even_left  $north MY
place_sram u_grid.g2.u_ram $even2_left $north R0
place_sram u_grid.g1.u_ram $odd_left   $north MY
place_sram u_grid.g3.u_ram $odd2_left  $north R0

place_sram u_grid.g4.u_ram $even_left  $south MY
place_sram u_grid.g6.u_ram $even2_left $south R0
place_sram u_grid.g5.u_ram $odd_left   $south MY
place_sram u_grid.g7.u_ram $odd2_left  $south R0

# ---------------------------------------------------------------------
# Legality
# ---------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  error "Expected 12 SRAM macros, found [llength $macros]"
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] was left unplaced"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] reaches outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[$first getName] overlaps [$second getName]"
    }
  }
}

# ---------------------------------------------------------------------
# Halos and taps
# ---------------------------------------------------------------------

# Rows are cut back from every macro by the halo, which keeps cells off
# the pin edges. The stacking gaps and the back-to-back banks lie wholly
# inside halos, so no short row is left there.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)

save_stage 2_2_macros
