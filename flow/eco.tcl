# =====================================================================
# eco.tcl    Timing ECO on the routed block
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 5_2_route.odb corners
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_thread_count 12

# Extracted parasitics of both corners
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

# Pins and places of every signal net, to find the nets a repair touched
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

extract 5_3_eco_before
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 1 [get_ports {scan_en scan_mode}]
set shift_hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
utl::report [format "Before the ECO: setup %.1f ps, hold %.1f ps, shift hold %.1f ps" \
    $setup_before $hold_before $shift_hold_before]

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

# Repair runs only where the extracted timing misses. The chains' hold
# checks (QN to SI) are timed in functional mode too, so one hold repair
# serves both modes.
if {$setup_before < 0 || $hold_before < 0 || $shift_hold_before < 0} {
  # The repair works on placement parasitics. In the router's incremental
  # mode it stopped with RSZ-0074, since the routed database holds no
  # complete global routes for the nets that it changes, and without global
  # routes the router's change tracking crashed (signal 11 in addDirtyNet).
  # The block is therefore routed globally first, as at global routing.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50
  estimate_parasitics -placement
  set before [net_shapes]
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 5
  detailed_placement
  set after [net_shapes]

  # Touched nets lose their wires. The block is routed globally again, and
  # the detailed router then routes only the nets without wires.
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  utl::report "ECO: $touched nets touched"
  global_route -congestion_iterations 50
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "Unrouted nets remain after the ECO"
  }
  global_connect
  extract 5_3_eco_after
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::report [format "After the ECO: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]

report_tns
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/5_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_hold_paths.rpt

save_stage 5_3_eco
