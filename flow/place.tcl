# =====================================================================
# place.tcl    Repair, legal placement and the placed timing report
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_scan_chains.odb

set reports $::env(REPORTS_DIR)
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
