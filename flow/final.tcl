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
# Timing with extracted parasitics
# ---------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

# ---------------------------------------------------------------------
# Last setup misses
# ---------------------------------------------------------------------

# Cells on paths that still miss setup on the extracted wires go one
# flavour faster, a pass at a time, outside the clock network. A swap
# keeps the cell's footprint and pins, so the wires and the SPEF stand;
# a swap that costs hold is taken back. Route-7's ECO left -6.6 ps on
# six accumulator endpoints after its reroute.
proc worst_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
set hold_before [worst_ps min]
set final_swaps 0
for {set pass 0} {$pass < 4 && [worst_ps max] < 0.0} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![swap_faster $inst]} continue
      if {[worst_ps min] < min(0.0, $hold_before)} {
        $inst swapMaster $master
        continue
      }
      incr final_swaps
      incr changed
    }
  }
  if {!$changed} break
}
utl::report [format "Final: %d threshold swaps, setup %.1f ps, hold %.1f ps" \
    $final_swaps [worst_ps max] [worst_ps min]]

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells [physical_only_masters] $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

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
