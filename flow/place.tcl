# =====================================================================
# place.tcl    Repair, legal placement and the placed timing report
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_scan_chains.odb

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Port fan-out trees
# ---------------------------------------------------------------------

# A net within five cells of a core input port that reaches more than
# 32 loads gets a buffer tree split by location, one buffer for each
# group of at most 16 loads and again above them. The repair below sizes
# the buffers. Global placement has already split the widest nets once. On route-6 the solver's skid field enable, behind
# sol_req_valid, reached 133 multiplexers on one net across the solver's
# registers, and its far loads switched 135 to 166 ps after the driver.
proc location_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [location_groups [lrange $sorted $half end] $limit]]
}

set fanout_limit 32
set group_limit  16
set tree_master  BUFx4f_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set core_inputs  [get_ports -filter "direction == input" {net_* sol_*}]
set tree_nets {}
foreach pin [get_pins -of_objects [get_fanout -from $core_inputs -levels 5 -only_cells] -filter "direction == output"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [sta::is_clock $pin]} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $fanout_limit + 1} {
    lappend tree_nets $net
  }
}
set tree_buffers 0
foreach net [lsort -unique $tree_nets] {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout_limit} break
    foreach group [location_groups $loads $group_limit] {
      set pins {}
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + [um $load_x]}]
        set y [expr {$y + [um $load_y]}]
      }
      set count [llength $group]
      insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $tree_master \
          -location [list [expr {$x / $count}] [expr {$y / $count}]] \
          -buffer_name port_tree -net_name port_tree_net
      incr tree_buffers
    }
  }
}
# The trees' own nets are kept from rebuffering until global routing
# releases them. Route-6's timing repair had joined the groups of
# placement into a BUFx24 net of 116 loads.
if {$tree_buffers} {
  set_dont_touch [get_nets port_tree_net*]
}
utl::report "Port fan-out trees: [llength [lsort -unique $tree_nets]] nets, $tree_buffers buffers"
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

# The scan port nets are repaired with their case analysis lifted, then
# timing is repaired in functional mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100
repair_design

# ---------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

# The resets have no input delay because a maximum delay bounds them.
# Any other finding of check_setup stops the stage.
set asynchronous_inputs {rst_n presetn}
utl::redirectStringBegin
check_setup -verbose
set setup_report [utl::redirectStringEnd]
set findings {}
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match "*missing set_input_delay*" $section]} {
      lappend findings $section
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> item]} {
    if {![string match "*missing set_input_delay*" $section] || $item ni $asynchronous_inputs} {
      lappend findings "$section $item"
    }
  }
}
if {[llength $findings]} {
  error "check_setup: [llength $findings] findings, such as [lindex $findings 0]"
}
utl::report "check_setup: clean"

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

report_design_area
utl::redirectFileBegin $reports/3_3_cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_3_setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/3_3_hold_ends.rpt
# Worst endpoints with the cells on their paths, buffers included
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $end startpoint]
  set pins  [lreverse [[$end path] pins]]
  set depth 0
  foreach pin [lrange $pins [lsearch $pins $start] end] {
    if {[$pin is_driver] && [$pin instance] ne "NULL" && [$pin instance] ne [$start instance]} {
      incr depth
    }
  }
  lappend rows [list [sta::time_sta_ui [$end slack]] $depth [get_full_name $start] [get_full_name [get_property $end endpoint]]]
}
set report [open $reports/3_3_worst_paths.rpt w]
puts $report [format "%9s %6s  %-56s %s" "slack/ps" "cells" startpoint endpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 29] {
  puts $report [format "%9.1f %6d  %-56s %s" {*}$row]
}
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt

save_stage 3_3_place
