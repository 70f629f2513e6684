# =====================================================================
# global_route.tcl    Global routing and repair on routed parasitics
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
load_stage 4_3_cts_repair.odb corners placement
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)

# The port fan-out trees are released from here on. Their groups are
# placed, and the timing repair below crashed on one of their dont_touch
# nets (ODB-0372 in a split-load move) in a trial of commit d4423a2.
set tree_nets [get_nets -quiet port_tree_net*]
if {[llength $tree_nets]} {
  unset_dont_touch $tree_nets
}

# ---------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------

# Signals take M2 to M7. Clock nets start at M4, so that their long runs
# stay on the layers whose RC the tree was built with.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

pin_access

# Without -allow_congestion the router stops on any overflow that it
# cannot remove. The database is then saved for inspection.
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt} message]} {
  save_stage 5_1_global_route_failed
  error "Global routing failed: $message"
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

# Slew is repaired with 20% of margin. Without margin, route-3's extracted
# wires took 46 pins past the 320 ps limit that the global routes had
# kept. With 10%, the global routes on route-4's database read up to 26%
# under the extracted wires on nets of many loads (a BUFx10 net of 67
# inputs, 282 ps against 382). The scan enable's nets are repaired with
# the functional mode's case analysis lifted, since it holds scan_en at 0
# and hides their slew (route-4: up to 470 ps on the extracted wires of
# two of them).
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# Hold is repaired on placement parasitics. With routed parasitics every
# inserted buffer is routed again, and 2,901 endpoints had not moved after
# 27 minutes. Short paths barely depend on the wire estimate. The margin
# is the tree repair's (cts_repair.tcl).
estimate_parasitics -placement
repair_hold 8

# The repaired block is legalized and routed again from the start. The
# router's incremental mode crashed in the placer's orientation update
# (signal 11 in dbInst::setOrient) after the hold repair.
detailed_placement
check_placement -verbose
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_repaired.rpt} message]} {
  save_stage 5_1_global_route_failed
  error "Global routing after repair failed: $message"
}
global_connect
estimate_parasitics -global_routing

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

# The global routes' clock arrivals came within 5 ps of route-4's
# extracted ones at the port registers.
report_clock_tree $reports/5_1_clock_tree.rpt
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_1_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.rpt

save_stage 5_1_global_route
