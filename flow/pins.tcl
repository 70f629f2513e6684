# =====================================================================
# pins.tcl    Port placement by edge and layer
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_macros.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_left   [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right  [um [$die xMax]]
set die_top    [um [$die yMax]]
set die_middle [expr {($die_bottom + $die_top) / 2.0}]

# Every port name, the bits of a bus from the highest down
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    set matched [lsort -dictionary -decreasing $matched]
    if {![llength $matched]} {
      error "No port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Track coordinates of a layer within a range, in um
proc tracks {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set found {}
  foreach position [concat [$grid getGridX] [$grid getGridY]] {
    set position [um $position]
    if {$position >= $low && $position <= $high} {
      lappend found $position
    }
  }
  return [lsort -real -unique $found]
}

# ---------------------------------------------------------------------
# West edge: network ports on M6
# ---------------------------------------------------------------------

# M4 is blocked by the SRAM column and M5 and M7 run north-south, so the
# network ports enter on M6 and cross the column over the SRAMs. Ingress
# takes the north half next to the packet buffers, egress the south half
# next to the staging SRAMs. Ports are spread evenly over whole tracks.
proc place_west {names low high} {
  set free [tracks M6 $low $high]
  set step [expr {double([llength $free]) / [llength $names]}]
  if {$step < 2.0} {
    error "[llength $names] ports do not fit on every other M6 track between $low and $high um"
  }
  set index 0
  foreach name [lreverse $names] {
    set y [lindex $free [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M6 -location [list $::die_left $y] -force_to_die_boundary
    incr index
  }
}

set edge_clearance 5.0
place_west [ports_like {net_in_valid net_in_ready net_in_last net_in_data*}] \
    [expr {$die_middle + $edge_clearance}] [expr {$die_top - $edge_clearance}]
place_west [ports_like {net_out_valid net_out_ready net_out_last net_out_data*}] \
    [expr {$die_bottom + $edge_clearance}] [expr {$die_middle - $edge_clearance}]

# ---------------------------------------------------------------------
# North edge: clocks, resets, APB and block-complete on M5
# ---------------------------------------------------------------------

# clk enters at the middle of the north edge, the root of a balanced tree
# over the whole core.
set die_centre [expr {($die_left + $die_right) / 2.0}]
set clk_x [lindex [tracks M5 $die_centre [expr {$die_centre + 1.0}]] 0]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_top] -force_to_die_boundary

set_io_pin_constraint -region top:* -pin_names [ports_like {pclk rst_n presetn apb_* blk_*}]

# ---------------------------------------------------------------------
# East and south edges
# ---------------------------------------------------------------------

set_io_pin_constraint -region right:*  -pin_names [ports_like {sol_*}]
set_io_pin_constraint -region bottom:* -pin_names [ports_like {scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $edge_clearance -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
