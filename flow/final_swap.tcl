# =====================================================================
# final_swap.tcl    Threshold swaps for the last setup misses
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 6_final.odb corners $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)

# ---------------------------------------------------------------------
# Last setup misses
# ---------------------------------------------------------------------

# Cells on paths that still miss setup on the extracted wires go one
# flavour faster, a pass at a time, outside the clock network. A swap
# keeps the cell's footprint and pins, so the wires and the SPEF stand.
# This runs in a session of its own on the saved database: extraction
# drops the router's patches from the wires in memory, and a database
# saved after it lost 9 wires against its GDS.
# A swap is taken back if it costs hold, worst slack or total negative
# slack: a faster flavour's larger input can slow a shared driver. Route-7's ECO left -6.6 ps on
# six accumulator endpoints after its reroute. The larger input also
# loads its net, so a swap that adds a slew violation is taken back too.
proc worst_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
set hold_before [worst_ps min]
set slew_before [sta::max_slew_violation_count]
set final_swaps 0
for {set pass 0} {$pass < 4 && [worst_ps max] < 0.0} {incr pass} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getInst] ni $cells} {
        lappend cells [$iterm getInst]
      }
    }
  }
  set changed 0
  foreach inst $cells {
    set master [$inst getMaster]
    set worst_before [worst_ps max]
    set total_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    if {![swap_faster $inst]} continue
    if {[worst_ps min] < min(0.0, $hold_before) || [worst_ps max] < $worst_before
        || [sta::time_sta_ui [sta::total_negative_slack_cmd max]] < $total_before
        || [sta::max_slew_violation_count] > $slew_before} {
      $inst swapMaster $master
      continue
    }
    incr final_swaps
    incr changed
  }
  if {!$changed} break
}
utl::report [format "Final: %d threshold swaps, setup %.1f ps, hold %.1f ps" \
    $final_swaps [worst_ps max] [worst_ps min]]

if {$final_swaps} {
  save_stage 6_final
  write_def $results/6_final.def
  write_verilog -remove_cells [physical_only_masters] $results/6_final.v
}
