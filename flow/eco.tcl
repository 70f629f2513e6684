# =====================================================================
# eco.tcl    Timing and slew ECO on the routed block
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] sram_trim.tcl]
set ::clock_tree_built 1
load_stage 5_2_route.odb corners $::env(RESULTS_DIR)/5_3_eco_before.spef
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set vt      $::env(PRIMARY_VT_TAG)
set_thread_count 12

# Threshold swaps keep each cell's footprint and pins, so they need no
# new wires and come first. Slew is then repaired by the resizer inside
# the global router's incremental mode, which gives the nets it changes
# estimated parasitics while every other net keeps its extracted ones,
# and hold buffers follow. The nets of every cell that was added or
# resized after the swaps are routed again.

# Extracted parasitics of both corners
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc worst {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# Runs body once for each path end that misses hold by less than
# hold_margin, in the functional mode and then in scan shift, with
# path_end set in the caller
proc foreach_hold_end {body} {
  foreach mode {0 1} {
    scan_shift $mode
    foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                     -slack_max $::hold_margin] {
      uplevel 1 [list set path_end $end]
      uplevel 1 $body
    }
  }
  scan_shift 0
}

proc summary {when} {
  set setup [worst max]
  set hold  [worst min]
  scan_shift 1
  set shift_hold [worst min]
  scan_shift 0
  set slew [sta::max_slew_violation_count]
  utl::report [format "%s: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew violations" \
      $when $setup $hold $shift_hold $slew]
  return [list $setup $hold $shift_hold $slew]
}

# The parasitics come from a session of their own (eco_extract.tcl),
# since extraction removes the router's patches from the wires.
read_parasitics $::env(RESULTS_DIR)/5_3_eco_before.spef
set before [summary "Before the ECO"]

# ---------------------------------------------------------------------
# Threshold swaps
# ---------------------------------------------------------------------

# No swap may touch the clock network. A port's budget counts from a
# register's clock pin (-reference_pin), so a port path's pins include
# that register's clock buffers; swapping them moved the whole tree (on
# route-4's database the swaps took setup from -14.8 to -101.7 ps). The
# clock cells' masters are recorded here and checked after the swaps.
set clock_cells [dict create]
foreach pin [get_pins -filter "direction == output" */*] {
  if {![sta::is_clock $pin]} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  dict set clock_cells [$inst getName] [$inst getMaster]
}
utl::report "ECO: [dict size $clock_cells] cells drive the clock network"
if {[dict size $clock_cells] == 0} {
  error "No cell found on the clock network"
}

# Setup: the cells of each missing path, one flavour faster a pass
set swapped 0
for {set pass 0} {$pass < 6 && [worst max] < 0.0} {incr pass} {
  set done {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {$inst in $done} continue
      lappend done $inst
      incr swapped [swap_faster $inst]
    }
  }
  if {![llength $done]} break
}

# Slew: the driver of each pin over its limit
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $driver]} continue
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm ne "NULL"} {
      incr swapped [swap_faster [$iterm getInst]]
    }
  }
}
utl::report "ECO: $swapped threshold swaps"

# ---------------------------------------------------------------------
# Hold by threshold swaps
# ---------------------------------------------------------------------

# The combinational cells of each path that misses hold are made one
# flavour slower, a pass at a time, wherever every path through the cell
# keeps the setup reserve. Swaps need no new wires, so they come before
# any buffer.
set hold_margin   5.0
set setup_reserve 40.0
set hold_swapped 0
for {set pass 0} {$pass < 4} {incr pass} {
  set candidates {}
  foreach_hold_end {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isSequential]} continue
      lappend candidates [get_full_name $pin]
    }
  }
  set changed 0
  foreach name [lsort -unique $candidates] {
    set pin [get_pins $name]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $setup_reserve} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [next_flavour $inst slower]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr changed
  }
  incr hold_swapped $changed
  if {!$changed} break
}
utl::report "ECO: $hold_swapped threshold swaps for hold"
dict for {name master} $clock_cells {
  if {[[$block findInst $name] getMaster] ne $master} {
    error "The threshold swaps changed clock cell $name"
  }
}

# ---------------------------------------------------------------------
# Edits that need new wires
# ---------------------------------------------------------------------

# Slew buffers and hold buffers need the block routed again. Routing only
# the changed nets stopped three times on route-4's database with DRT-1231
# (a pin without an access point, the same untouched pin each time, at the
# start of the router's third iteration). With every signal and clock
# wire destroyed and the global routes kept as guides, the router ended
# with no violation in 57 minutes on the same database. route_edits = 0
# leaves the stage at the threshold swaps.
set route_edits 1
if {$route_edits} {
  # ---------------------------------------------------------------------
  # Slew repair
  # ---------------------------------------------------------------------

  # The router follows each net that changes from here on. The cells as
  # they stand after the threshold swaps are recorded, so that every cell
  # added or resized later is found, whichever command changed it.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [$inst getMaster]
  }

  # ---------------------------------------------------------------------
  # SRAM clock lead trim
  # ---------------------------------------------------------------------

  # Ahead of the hold buffers, which then see the macros' inputs with
  # their final clock (sram_trim.tcl). A lead outside 68 to 92 ps is
  # brought nearest 80 ps by the tap buffer's size and flavour. The slew
  # bound at the macro clock pin, 150 ps at SS, is under half the 320 ps
  # limit and over route-9's worst as built (143.8 ps, u_ingress.pb0,
  # whose setup and hold passed sign-off at every corner).
  set trim_masters {}
  foreach size {BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3} {
    foreach trim_vt {SL L R} {
      lappend trim_masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$trim_vt]
    }
  }
  set trimmed [sram_trim $reports/5_3_sram_trim.rpt 80.0 68.0 92.0 150.0 $trim_masters]
  utl::report "ECO: $trimmed SRAM tap buffers resized"

  # The scan enable's nets are repaired too, with the case analysis of the
  # functional mode lifted: that mode holds scan_en at 0 and would hide
  # their slew. The 20% margin is that of global routing.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 20
  utl::report "ECO: [sta::max_slew_violation_count] slew violations after the slew repair"

  # The resizer judges slew on its own wire estimate, and on route-4's
  # database it left a BUFx10 net of 67 OA211 inputs at 382 ps on the
  # extracted wires. The routing that follows can also take a net near
  # the limit over it. On every net with at least two loads within 10% of
  # the 320 ps input limit, those loads get a buffer of their own, placed
  # at their centre.
  set slew_limit  320.0
  set slew_master [[ord::get_db] findMaster BUFx10_ASAP7_75t_$vt]
  set slew_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set driver $pin
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew < 0.9 * $slew_limit} continue
      lappend loads $pin
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + [um $load_x]}]
      set y [expr {$y + [um $load_y]}]
    }
    set count [llength $loads]
    if {$count < 2 || $driver eq "" || [sta::is_clock $driver]} continue
    insert_buffer -load_pins $loads -buffer_cell [$slew_master getName] \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name eco_slew -net_name eco_slew_net
    incr slew_buffers
  }
  scan_shift 0
  utl::report "ECO: $slew_buffers buffers for loads near the slew limit, [sta::max_slew_violation_count] slew violations left"

  # ---------------------------------------------------------------------
  # Hold buffers
  # ---------------------------------------------------------------------

  # Each endpoint that misses hold by less than the margin gets a delay
  # buffer of its own ahead of its pin, as long as its setup slack at the
  # slow corner can pay for the buffer.
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inserted 0
  set skipped {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set misses {}
    foreach_hold_end {
      set pin [$path_end pin]
      if {[sta::sta_to_db_pin $pin] ne "NULL"} {
        lappend misses $pin
      }
    }
    set misses [lsort -unique $misses]
    set placed 0
    foreach pin $misses {
      if {$pin in $skipped} continue
      set setup_ends [find_timing_paths -path_delay max -to $pin]
      if {[llength $setup_ends] && [sta::time_sta_ui [[lindex $setup_ends 0] slack]] < $setup_reserve} {
        lappend skipped $pin
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block $delay_master eco_hold_$inserted]
      set buffer_net [odb::dbNet_create $block eco_hold_net_$inserted]
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $iterm connect $buffer_net
      incr inserted
      incr placed
    }
    if {!$placed} break
  }
  utl::report "ECO: $inserted hold buffers, [llength $skipped] endpoints without setup slack for one"

  # ---------------------------------------------------------------------
  # Legalization and routing
  # ---------------------------------------------------------------------

  # The cells added or resized since the swaps, and their nets. A cell
  # that disappeared would leave wires to a pin that no longer exists, so
  # none may.
  set changed_cells {}
  set changed_nets {}
  set names_after {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lappend names_after $name
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [$inst getMaster]} continue
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend changed_nets $net
      }
    }
  }
  set names_after [lsort $names_after]
  foreach name [dict keys $cells_before] {
    if {[lsearch -sorted $names_after $name] < 0} {
      error "The ECO removed cell $name"
    }
  }
  utl::report "ECO: [llength $changed_cells] cells added or resized, [llength [lsort -unique $changed_nets]] nets changed"

  summary "After the edits, new nets estimated"

  # Only those cells move: every other cell is held where it stands.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_cells $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # The nets whose pins changed get new guides from the global router's
  # incremental mode; then every wire goes and the block is routed again.
  global_route -end_incremental
  if {[llength $changed_cells]} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    utl::report "ECO: wires of $destroyed nets destroyed, global routes kept as guides"
    # The router can stop on a pin without an access point (DRT-1231), also
    # on a net that was not touched. That net loses its wires too and the
    # router runs again.
    for {set attempt 0} {$attempt < 4} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
      set route_log [utl::teeStringEnd]
      if {!$failed} break
      if {![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
        error "Detailed routing failed: $message"
      }
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      utl::report "ECO: $inst_name/$pin_name has no access point, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {$failed} {
      error "Detailed routing failed after $attempt attempts"
    }
    if {![design_is_routed]} {
      error "Unrouted nets remain after the ECO"
    }
  }
} else {
  utl::report "ECO: threshold swaps only; no cell added, no net routed again"
}
global_connect
save_stage 5_3_eco

# Timing after the ECO, on parasitics extracted once the database is saved
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_after.spef
read_parasitics $::env(RESULTS_DIR)/5_3_eco_after.spef
set after [summary "After the ECO"]

report_tns
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/5_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_electrical.rpt
