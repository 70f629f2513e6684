# =====================================================================
# cts_repair.tcl    Timing repair with the built clock tree
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
load_stage 4_2_clock_taps.odb corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_tree $reports/4_3_clock_tree_built.rpt

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15

# The chains' hold is repaired with the scan enable and scan mode set, so
# that every flop takes SI. Hold does not depend on the period.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Without buffer removal, which would take out the hold buffers just placed
repair_timing -setup -repair_tns 100 -skip_buffer_removal

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

report_clock_tree $reports/4_3_clock_tree.rpt
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/4_3_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_3_electrical.rpt

save_stage 4_3_cts_repair
