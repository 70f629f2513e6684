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
# new wires and come first. Inside the global router's incremental mode,
# the SRAM tap trim, the slew buffers and the hold buffers follow, judged
# on the extracted wires; the new nets are judged again on their global
# routes, and the block is routed again. Loads near the slew limit on the
# new extraction start a second such round.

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
  set cap [sta::max_capacitance_violation_count]
  utl::report [format "%s: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew and %d capacitance violations" \
      $when $setup $hold $shift_hold $slew $cap]
  return [list $setup $hold $shift_hold $slew]
}

# ---------------------------------------------------------------------
# Slew: loads near the limit, their buffers, and the rerouting
# ---------------------------------------------------------------------

# The specification's input slew limit, in ps. Sign-off reads the fast
# corner's slew too, and there a wire-bound net reads up to 10% more than
# at the slow one (route-10's net16762: 299.5 ps SS, 327.3 ps FF).
set ::slew_limit 320.0
set ::slew_master [[ord::get_db] findMaster BUFx10_ASAP7_75t_$vt]

# The loads whose slew, on the parasitics in use and the worst corner,
# is at least fraction times the limit: a dict from each net to its
# driver and those loads. Nets driven from the clock network belong to
# the tree, and nets driven from a port have no cell to split them from.
proc slow_loads {fraction {nets ""}} {
  set bound [expr {$fraction * $::slew_limit}]
  if {$nets eq ""} {
    set nets [[ord::get_db_block] getNets]
  }
  set found [dict create]
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[$iterm isOutputSignal]} {
        set driver $pin
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew < $bound} continue
      lappend loads $pin
    }
    if {![llength $loads] || $driver eq "" || [sta::is_clock $driver]} continue
    dict set found $net [list $driver $loads]
  }
  return $found
}

# Each net's slow loads get a BUFx10 of their own: at their centre, or
# half way from the driver for a single load, where a buffer at the load
# would see the whole wire.
proc split_slow_loads {found} {
  set count 0
  dict for {net entry} $found {
    lassign $entry driver loads
    set x 0.0
    set y 0.0
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
      set x [expr {$x + [um $load_x]}]
      set y [expr {$y + [um $load_y]}]
    }
    set n [llength $loads]
    set x [expr {$x / $n}]
    set y [expr {$y / $n}]
    if {$n == 1} {
      lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
      set x [expr {($x + [um $driver_x]) / 2.0}]
      set y [expr {($y + [um $driver_y]) / 2.0}]
    }
    insert_buffer -load_pins $loads -buffer_cell [$::slew_master getName] \
        -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net
    incr count
  }
  return $count
}

# Each cell's master, so that every cell added or resized later is found,
# whichever command changed it
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

# The cells added or resized since cells_before, and their signal nets.
# A cell that disappeared would leave wires to a pin that no longer
# exists, so none may.
proc changed_since {cells_before} {
  set changed_cells {}
  set changed_nets {}
  set names_after {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return [list $changed_cells [lsort -unique $changed_nets]]
}

# Legalizes the changed cells, every other cell held where it stands, and
# gives their nets guides (the global router is in its incremental mode
# on entry). Before routing, the new nets are then judged on the global
# router's parasitics: without them the resizer and the timer give a
# new net no wire (EST-0027, wire load model), and on route-10's layout
# the slew repair's new net16762 so read no violation before routing and
# 327.3 ps at FF after it. Loads within 10% of the limit there get a
# buffer of their own, and the round repeats, three times at most.
proc place_and_guide {cells_before} {
  for {set pass 0} {1} {incr pass} {
    lassign [changed_since $cells_before] changed_cells changed_nets
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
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
    global_route -end_incremental
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set found [slow_loads 0.9 $changed_nets]
    scan_shift 0
    utl::report "ECO: [llength $changed_cells] cells added or resized, [llength $changed_nets] nets changed, [dict size $found] of them with loads within 10% of the slew limit on global routes"
    if {![dict size $found] || $pass == 3} break
    global_route -start_incremental
    utl::report "ECO: [split_slow_loads $found] buffers for them"
  }
  return $changed_cells
}

# Every signal and clock wire goes, the global routes stay as guides, and
# the block is routed again. Routing only the changed nets stopped three
# times on route-4's database with DRT-1231 (a pin without an access
# point, the same untouched pin each time); route-10's slew trial met the
# same on two untouched pins, and the router then reworked the whole block
# from about a thousand violations for two hours without converging. With
# every wire destroyed, route-4's and route-10's ECOs routed clean in 57
# and 59 minutes. The router can still stop on a pin without an access
# point, also on a net that was not touched: every net it names loses its
# wires too, and the router runs again.
proc route_all {drc_report} {
  set block [ord::get_db_block]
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
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $route_log]
    if {![llength $pins]} {
      error "Detailed routing failed: $message"
    }
    foreach {match inst_name pin_name} $pins {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      utl::report "ECO: $inst_name/$pin_name has no access point, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$failed} {
    error "Detailed routing failed after $attempt attempts"
  }
  if {![design_is_routed]} {
    error "Unrouted nets remain after the ECO"
  }
}

# Saves the routed block, extracts it in this session (the database is
# saved first: extraction drops the router's patches from the wires) and
# reads the extraction into both corners
proc save_and_extract {} {
  global_connect
  save_stage 5_3_eco
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_3_eco_after.spef
  read_parasitics $::env(RESULTS_DIR)/5_3_eco_after.spef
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

# Slew buffers, the SRAM tap trim and hold buffers need the block routed
# again (route_all). route_edits = 0 leaves the stage at the threshold
# swaps.
set route_edits 1
if {$route_edits} {
  # The router follows each net that changes from here on. The cells as
  # they stand after the threshold swaps are recorded, so that every cell
  # added or resized later is found, whichever command changed it.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  set cells_before [cell_masters]

  # ---------------------------------------------------------------------
  # SRAM clock lead trim
  # ---------------------------------------------------------------------

  # Ahead of the hold buffers, which then see the macros' inputs with
  # their final clock (sram_trim.tcl). A lead outside 68 to 92 ps is
  # brought nearest 80 ps by the tap buffer's size and flavour. The slew
  # bound at the macro clock pin, 150 ps at SS, is under half the 320 ps
  # limit and over route-9's worst as built (143.8 ps, u_ingress.pb0,
  # whose setup and hold passed sign-off at every corner); a clock pin
  # over it as built may keep its slew up to 200 ps. A lead that no
  # master lifts to 68 ps moves the tap's input up the tree, a buffer at
  # a time, three times at most. A moved tap keeps its nets' old wires
  # until the block is routed again, so the reroute follows any trim.
  set trim_masters {}
  foreach size {BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3} {
    foreach trim_vt {SL L R} {
      lappend trim_masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$trim_vt]
    }
  }
  set trimmed [sram_trim $reports/5_3_sram_trim.rpt 80.0 68.0 92.0 150.0 200.0 3 $trim_masters]
  utl::report "ECO: $trimmed SRAM tap buffers resized or moved"

  # ---------------------------------------------------------------------
  # Slew
  # ---------------------------------------------------------------------

  # Loads within 20% of the limit on the extracted wires, the margin that
  # global routing's repair keeps, get a buffer of their own. The
  # resizer's repair_design served here up to route-10, but it judges the
  # nets that it makes without wires (see place_and_guide), and on
  # route-4's and route-10's layouts it left a net at 382 and 327.3 ps on
  # the extracted wires. The scan enable's nets are judged too, with the
  # case analysis of the functional mode lifted: that mode holds scan_en
  # at 0 and would hide their slew.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set slew_buffers [split_slow_loads [slow_loads 0.8]]
  scan_shift 0
  utl::report "ECO: $slew_buffers buffers for loads within 20% of the slew limit"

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

  summary "After the edits, new nets without wires"

  # ---------------------------------------------------------------------
  # Legalization and routing
  # ---------------------------------------------------------------------

  set changed_cells [place_and_guide $cells_before]
  summary "After the edits, every net on its global route"
  if {[llength $changed_cells] || $trimmed} {
    route_all $reports/5_3_eco_drc.rpt
  }
} else {
  utl::report "ECO: threshold swaps only; no cell added, no net routed again"
}

# Timing after the ECO, on parasitics extracted once the database is saved
define_process_corner -ext_model_index 0 X
save_and_extract
set after [summary "After the ECO"]

# Routing can take a net near the limit over it. Loads within 2% of the
# limit on the extraction start a second round: every load within 10% of
# it gets a buffer, on these wires, and the block is routed again.
if {$route_edits} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set near [slow_loads 0.98]
  if {[dict size $near]} {
    utl::report "ECO: loads of [dict size $near] nets within 2% of the slew limit after routing; a second round"
    global_route -start_incremental
    set cells_before [cell_masters]
    set slew_buffers [split_slow_loads [slow_loads 0.9]]
    scan_shift 0
    utl::report "ECO: $slew_buffers buffers for loads within 10% of the slew limit"
    place_and_guide $cells_before
    route_all $reports/5_3_eco_drc.rpt
    save_and_extract
    set after [summary "After the second round"]
  }
  scan_shift 0
}

report_tns
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/5_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_electrical.rpt
