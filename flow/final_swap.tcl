# =====================================================================
# final_swap.tcl    SRAM tap flavours and last setup swaps
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] sram_trim.tcl]
set ::clock_tree_built 1
load_stage 6_final.odb corners $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)

# This runs in a session of its own on the saved database: extraction
# drops the router's patches from the wires in memory, and a database
# saved after it lost 9 wires against its GDS. Both steps swap threshold
# flavours only, which keep each cell's footprint and pins, so the wires
# and the SPEF stand.
proc worst_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# ---------------------------------------------------------------------
# SRAM clock lead on the routed block
# ---------------------------------------------------------------------

# The ECO judges each SRAM lead before its reroute, and a tap that it
# moved up the tree has no wire on its new input then (u_grid.g0 on
# route-15: 79.1 ps on that estimate, 71.5 ps on the final extraction).
# Here, on the extracted wires, a lead outside 68
# to 92 ps at SS takes the threshold flavour of its tap buffer that brings
# it nearest 80 ps. A flavour stands only with the clock pin's slew, the
# worse of the two corners, within its slew as routed or 150 ps and never
# over 200 ps (the macro's clock tables end at 227 ps). It must also keep
# the worst hold at its start or 5 ps, whichever is less, and neither the
# worst setup under zero nor the total negative slack may grow. The hold
# bound is the block's worst slack, so a swap that takes the macro's own
# pins under 5 ps is refused (on route-14, _R on u_grid.g0 would have
# given 0.57 ps at FF). A lead left outside 60 to 100 ps is reported and
# fails the own check on the final layout.
proc sram_lead_at {register_pins clock_pin corner} {
  return [expr {[mean [late_arrivals $register_pins $corner]] - [late_pin_arrival $clock_pin $corner]}]
}

set block [ord::get_db_block]
set hold_floor [expr {min(5.0, [worst_ps min])}]
set setup_floor [expr {min(0.0, [worst_ps max])}]
set total_start [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set tap_swaps 0
set report [open $::env(REPORTS_DIR)/6_sram_lead.rpt w]
puts $report "SRAM clock lead on the extracted wires, tap buffer as routed and as swapped (ps)"
puts $report [format "%-22s %-22s %-22s %9s %9s %9s %9s" macro tap_buffer swapped_to routed_ss lead_ss lead_ff slew]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  set register_pins [sram_register_pins $name]
  set clock_pin [sta::find_pin "$name/clk"]
  set tap [$block findInst "${name}_clock_tap"]
  if {$tap eq "NULL" || [[$macro findITerm clk] getNet] ne [[$tap findITerm Y] getNet]} {
    close $report
    error "$name: its clock pin is not driven by ${name}_clock_tap"
  }
  if {![llength $register_pins]} {
    close $report
    error "$name: no clocked register drives its inputs"
  }
  set routed [$tap getMaster]
  set lead [sram_lead_at $register_pins $clock_pin slow]
  set outcome "-"
  if {($lead < 68.0 || $lead > 92.0)
      && ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$routed getName] -> stem flavour]} {
    set outcome "no flavours"
  } elseif {$lead < 68.0 || $lead > 92.0} {
    set outcome "none better"
    set slew_bound [expr {min(200.0, max(150.0, [get_property $clock_pin slew_max]))}]
    set best [list [expr {abs($lead - 80.0)}] $routed]
    foreach other {SL L R} {
      set master [[ord::get_db] findMaster $stem$other]
      if {$master eq "NULL" || $master eq $routed} continue
      $tap swapMaster $master
      set lead_new [sram_lead_at $register_pins $clock_pin slow]
      if {[get_property $clock_pin slew_max] <= $slew_bound
          && [worst_ps min] >= $hold_floor && [worst_ps max] >= $setup_floor
          && [sta::time_sta_ui [sta::total_negative_slack_cmd max]] >= $total_start
          && abs($lead_new - 80.0) < [lindex $best 0]} {
        set best [list [expr {abs($lead_new - 80.0)}] $master]
      }
    }
    $tap swapMaster [lindex $best 1]
    if {[lindex $best 1] ne $routed} {
      set outcome [[lindex $best 1] getName]
      incr tap_swaps
    }
  }
  set lead_final [sram_lead_at $register_pins $clock_pin slow]
  set slew_final [get_property $clock_pin slew_max]
  puts $report [format "%-22s %-22s %-22s %9.1f %9.1f %9.1f %9.1f" $name [$routed getName] \
      $outcome $lead $lead_final [sram_lead_at $register_pins $clock_pin fast] $slew_final]
  if {$lead_final < 60.0 || $lead_final > 100.0 || $slew_final > 200.0} {
    utl::report [format "Final: %s leads by %.1f ps at SS with %.1f ps of clock slew, outside 60 to 100 ps or over 200 ps" \
        $name $lead_final $slew_final]
  }
}
close $report
utl::report "Final: $tap_swaps SRAM tap buffers swapped to another flavour"

# ---------------------------------------------------------------------
# Last setup misses
# ---------------------------------------------------------------------

# Cells on paths that still miss setup on the extracted wires go one
# flavour faster, a pass at a time, outside the clock network.
# A swap is taken back if it costs hold, worst slack or total negative
# slack: a faster flavour's larger input can slow a shared driver. Route-7's ECO left -6.6 ps on
# six accumulator endpoints after its reroute. The larger input also
# loads its net, so a swap that adds a slew violation is taken back too.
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

if {$final_swaps || $tap_swaps} {
  save_stage 6_final
  write_def $results/6_final.def
  write_verilog -remove_cells [physical_only_masters] $results/6_final.v
}
