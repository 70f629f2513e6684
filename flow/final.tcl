# =====================================================================
# final.tcl    Filler cells, final views and the final timing report
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
load_stage 5_3_eco.odb corners $::env(RESULTS_DIR)/5_3_eco_after.spef
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------------
# Filler cells
# ---------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells [physical_only_masters] $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# ---------------------------------------------------------------------
# Timing with extracted parasitics
# ---------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

report_clock_tree $reports/6_clock_tree.rpt
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
utl::redirectFileBegin $reports/6_cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd
