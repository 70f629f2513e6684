# =====================================================================
# hold_report.tcl    Hold buffers of a routed block by class and mode
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

if {![info exists ::env(HOLD_DB)] || ![file isfile $::env(HOLD_DB)]} {
  error "HOLD_DB must name a database"
}
set database [file normalize $::env(HOLD_DB)]
set spef     [file rootname $database].spef
if {[info exists ::env(HOLD_SPEF)]} {
  set spef [file normalize $::env(HOLD_SPEF)]
}
set report [file join $::env(REPORTS_DIR) hold_buffers.rpt]
if {[info exists ::env(HOLD_REPORT)]} {
  set report [file normalize $::env(HOLD_REPORT)]
}
set unassigned_limit 10
if {[info exists ::env(HOLD_UNASSIGNED_LIMIT)]} {
  set unassigned_limit $::env(HOLD_UNASSIGNED_LIMIT)
}

# load_stage reads from the results folder, which here is the database's own.
set ::env(RESULTS_DIR) [file dirname $database]
load_stage [file tail $database] corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------

# repair_timing -hold names its buffers and HB delay cells holdN, and the
# routed ECO names its own eco_hold_N.
set buffers {}
set buffer_area [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} $name]} continue
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB[0-9])} [$master getName]] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    error "$name is a [$master getName], not a buffer or delay cell"
  }
  lappend buffers $name
  dict set buffer_area $name [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
if {![llength $buffers]} {
  error "[file tail $database] holds no hold buffers"
}
utl::report "Hold report: [llength $buffers] hold buffers in [file tail $database]"

if {![file isfile $spef]} {
  error "No parasitics for [file tail $database] ($spef)"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# Power per instance, as the sign-off's power check writes it
set buffer_power {}
if {[info exists ::env(HOLD_POWER)]} {
  set stream [open $::env(HOLD_POWER)]
  set columns [split [gets $stream] "\t"]
  set name_column  [lsearch -exact $columns instance]
  set total_column [lsearch -exact $columns total_w]
  if {$name_column < 0 || $total_column < 0} {
    error "$::env(HOLD_POWER): no instance or total_w column"
  }
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    dict set buffer_power [lindex $fields $name_column] [lindex $fields $total_column]
  }
  close $stream
  foreach name $buffers {
    if {![dict exists $buffer_power $name]} {
      error "$::env(HOLD_POWER) has no power for $name"
    }
  }
}

# ---------------------------------------------------------------------
# Pins by kind
# ---------------------------------------------------------------------

proc is_sequential {master} {
  return [expr {[$master isSequential] || [regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [$master getName]]}]
}

# The two stages of each reset synchronizer start the reset paths, and
# the stage pair is named u_sync_*.u_stage1 and u_stage2 in the clocking
# unit.
proc iterm_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {\.u_sync_\w+\.u_stage[12]$} [$inst getName]]} {
    return [expr {[$iterm isOutputSignal] ? "sync" : "sync_input"}]
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$pin eq "SE" ? "gate_SE" : "gate_ENA"}]
  }
  if {[is_sequential $master]} {
    if {[$iterm isOutputSignal]} {
      return register
    }
    if {$pin in {SETN RESETN}} {
      return async
    }
    return $pin
  }
  return logic
}

# Kind of a timing path's pin: port name, or kind of the instance pin
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [iterm_kind [sta::sta_to_db_pin $pin]]
}

# The cone of a net through combinational cells: forward to its endpoints
# (ports, and instance pins by name) or backward to its start points
# (ports, and instances by name). The database escapes the brackets of
# bus names, which the timer does not.
proc cone_walk {net forward} {
  if {$forward} {
    lassign {OUTPUT isInputSignal isOutputSignal} port_type pin_test next_test
  } else {
    lassign {INPUT isOutputSignal isInputSignal} port_type pin_test next_test
  }
  set found {}
  set seen [dict create]
  set waiting [list $net]
  while {[llength $waiting] && [dict size $seen] < 20000} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq $port_type} {
        lappend found [list [$bterm getName] port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm $pin_test]} continue
      set kind [iterm_kind $iterm]
      if {$kind ne "logic"} {
        if {$forward} {
          lappend found [list [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $kind]
        } else {
          lappend found [list [[$iterm getInst] getName] $kind]
        }
        continue
      }
      foreach next [[$iterm getInst] getITerms] {
        if {[$next $next_test] && [$next getNet] ne "NULL"} {
          lappend waiting [$next getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc cone_ends {net} {
  return [cone_walk $net 1]
}

proc cone_starts {net} {
  return [cone_walk $net 0]
}

# ---------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------

set class_names {
  scan_hop      "scan hop"
  port_input    "port input"
  port_output   "port output"
  register      "register to register"
  to_sram       "register to SRAM"
  from_sram     "SRAM to register"
  reset         "reset"
  unassigned    "unassigned"
}

proc path_class {start_name start_kind end_name end_kind} {
  if {$start_kind eq "port"} {
    return port_input
  }
  if {$end_kind eq "port"} {
    return port_output
  }
  if {$start_kind eq "sync" || $end_kind eq "async"} {
    return reset
  }
  if {$start_kind eq "macro"} {
    return from_sram
  }
  if {$end_kind eq "macro"} {
    return to_sram
  }
  if {$end_kind eq "SI"} {
    return scan_hop
  }
  if {$start_kind eq "register" && $end_kind in {D gate_ENA sync_input}} {
    return register
  }
  return unassigned
}

# Whether a path matters in a mode. The timer checks every SI pin in
# the functional mode too, since the cells' scan input has an unconditional
# hold check, but only scan shift moves data along the chain. Data, SRAM
# and functional port paths are not captured during shift.
proc relevant {mode start_name end_name end_kind} {
  set scan_path [expr {$end_kind in {SI gate_SE} || [string match scan_out* $end_name] \
                           || [string match scan_in* $start_name] || [string match scan_en* $start_name]}]
  return [expr {$mode eq "shift" ? $scan_path : !$scan_path}]
}

# ---------------------------------------------------------------------
# Timing through each buffer
# ---------------------------------------------------------------------

# The delay that a buffer adds is taken as its own arc's at the path's
# corner, the smaller of rise and fall, without derate. This overstates
# what removal costs, since the driver ahead then takes the buffer's load:
# 28 buffers removed one at a time from route-6's database, on placement
# parasitics, lost 8 to 14 ps of slack against 11 to 25 ps of arc delay.
# A buffer that serves neither mode can therefore go without a miss on
# the paths found through it, while the counts of needed buffers are
# upper bounds.
proc buffer_delay {name corner} {
  if {[dict exists $::delays $name $corner]} {
    return [dict get $::delays $name $corner]
  }
  set scene [sta::find_scene $corner]
  set vertex [lindex [[sta::find_pin $name/A] vertices] 0]
  set edges [$vertex out_edge_iterator]
  set delay ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "combinational"} continue
    foreach arc [$edge timing_arcs] {
      set arc_delay [sta::time_sta_ui [$edge arc_delay $arc $scene min]]
      if {$delay eq "" || $arc_delay < $delay} {
        set delay $arc_delay
      }
    }
  }
  $edges finish
  if {$delay eq ""} {
    error "No delay arc through $name"
  }
  dict set ::delays $name $corner $delay
  return $delay
}
set delays [dict create]

# The worst path to each endpoint through a buffer's output, with its
# slack, the delay of every hold buffer on it and the slack left without
# them. Path ends are read at once, since the next search frees them.
proc timed_paths {name} {
  set found {}
  set result {}
  foreach path_end [find_timing_paths -through [get_pins $name/Y] -path_delay min \
                        -endpoint_path_count 1 -group_path_count 50] {
    set path [$path_end path]
    if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
      error "Unparsed path tag through $name: [$path tag]"
    }
    set end_pin [$path_end pin]
    set start_pin [[$path start_path] pin]
    set held {}
    foreach pin [$path pins] {
      set pin_name [get_full_name $pin]
      if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)/Y$} $pin_name -> buffer]} {
        lappend held $buffer
      }
    }
    lappend found [dict create \
        end [get_full_name $end_pin] end_kind [pin_kind $end_pin] \
        start [get_full_name $start_pin] start_kind [pin_kind $start_pin] \
        slack [sta::time_sta_ui [$path_end slack]] corner $corner held $held]
  }
  foreach entry $found {
    set held_delay 0.0
    foreach buffer [dict get $entry held] {
      set held_delay [expr {$held_delay + [buffer_delay $buffer [dict get $entry corner]]}]
    }
    dict set entry held_delay $held_delay
    dict set entry bare [expr {[dict get $entry slack] - $held_delay}]
    dict set entry alone [expr {[dict get $entry slack] - [buffer_delay $name [dict get $entry corner]]}]
    lappend result $entry
  }
  return $result
}

# Functional timing needs only buffers whose cone has a non-scan end,
# shift timing only those with a scan end.
set cone [dict create]
set scan_cone [dict create]
set functional_cone [dict create]
foreach name $buffers {
  set ends [cone_ends [[[$block findInst $name] findITerm Y] getNet]]
  dict set cone $name $ends
  set scan 0
  set functional 0
  foreach end $ends {
    lassign $end end_name end_kind
    if {$end_kind in {SI gate_SE} || [string match scan_out* $end_name]} {
      set scan 1
    } else {
      set functional 1
    }
  }
  dict set scan_cone $name $scan
  dict set functional_cone $name $functional
}

set timing [dict create]
foreach mode {functional shift} {
  scan_shift [expr {$mode eq "shift"}]
  set queried 0
  foreach name $buffers {
    if {![dict get [expr {$mode eq "shift" ? $scan_cone : $functional_cone}] $name]} continue
    dict set timing $name $mode [timed_paths $name]
    incr queried
  }
  utl::report "Hold report: $queried buffers timed in $mode mode"
}
scan_shift 0

# ---------------------------------------------------------------------
# Class and mode of each buffer
# ---------------------------------------------------------------------

# A buffer serves a mode where a relevant path through it would miss
# hold without the hold buffers on that path. Its class is that of the
# relevant path with the least slack so left, over both modes.
set results [dict create]
set cone_misses 0
foreach name $buffers {
  set chosen ""
  set needed {}
  set alone {}
  foreach mode {functional shift} {
    if {![dict exists $timing $name $mode]} continue
    foreach entry [dict get $timing $name $mode] {
      set end [dict get $entry end]
      if {![relevant $mode [dict get $entry start] $end [dict get $entry end_kind]]} continue
      if {[lsearch -exact -index 0 [dict get $cone $name] $end] < 0} {
        incr cone_misses
      }
      set bare [dict get $entry bare]
      if {$bare < 0.0 && $mode ni $needed} {
        lappend needed $mode
      }
      if {[dict get $entry alone] < 0.0 && $mode ni $alone} {
        lappend alone $mode
      }
      if {$chosen eq "" || $bare < [dict get $chosen bare]} {
        set chosen [dict merge $entry [dict create mode $mode]]
      }
    }
  }

  if {$chosen ne ""} {
    set class [path_class [dict get $chosen start] [dict get $chosen start_kind] \
                   [dict get $chosen end] [dict get $chosen end_kind]]
    set basis timing
  } else {
    # No relevant timed path: the class follows the cones when they
    # leave only one.
    set starts [lsort -unique [lmap start [cone_starts [[[$block findInst $name] findITerm A] getNet]] {lindex $start 1}]]
    set classes {}
    foreach end [dict get $cone $name] {
      foreach start_kind $starts {
        lappend classes [path_class "" $start_kind [lindex $end 0] [lindex $end 1]]
      }
    }
    set classes [lsort -unique $classes]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "unassigned"}]
    set basis cone
  }

  set mode_name [expr {[llength $needed] == 2 ? "both" : ([llength $needed] ? [lindex $needed 0] : "neither")}]
  dict set results $name [dict create class $class mode $mode_name alone $alone basis $basis chosen $chosen]
}

# ---------------------------------------------------------------------
# Scan hops
# ---------------------------------------------------------------------

# Every SI pin is traced back through buffers to the flop or port that
# drives it. The skew is the capturing flop's clock latency less the
# launching flop's, each midway between early and late as the port
# budgets take them, at the fast corner.
proc clock_latency {pin_name} {
  if {[dict exists $::latencies $pin_name]} {
    return [dict get $::latencies $pin_name]
  }
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise 1]
  set latency ""
  dict for {clock corners} $times {
    if {[dict exists $corners fast]} {
      set latency [sta::time_sta_ui [dict get $corners fast]]
    }
  }
  dict set ::latencies $pin_name $latency
  return $latency
}
set latencies [dict create]

# The clock side of each scan input's hold check in shift is its required
# time less the flop's hold time and the launching clock's early arrival,
# so it includes the uncertainty and the OCV of the unshared clock path.
# The data from the launching clock edge must take longer than that.
scan_shift 1
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]
set scan_checks [dict create]
foreach path_end [find_timing_paths -path_delay min -to $scan_inputs -endpoint_path_count 1 \
                      -group_path_count [llength $scan_inputs]] {
  set path [$path_end path]
  if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
    error "Unparsed path tag at [get_full_name [$path_end pin]]: [$path tag]"
  }
  dict set scan_checks [get_full_name [$path_end pin]] \
      [list $corner [sta::time_sta_ui [expr {[$path_end data_required_time] - [$path_end margin]}]]]
}

proc early_clock {pin_name corner} {
  set early [::clock_arrival::edges [lindex [[sta::find_pin $pin_name] vertices] 0] rise min]
  dict for {key time} $early {
    lassign $key clock key_corner edge
    if {$key_corner eq $corner && $edge eq "rise"} {
      return [sta::time_sta_ui $time]
    }
  }
  error "No early clock arrival at $pin_name at $corner"
}

set hop_rows {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || ![is_sequential [$inst getMaster]]} continue
  set net [$scan_input getNet]
  set held {}
  set launch ""
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      set launch port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set driver_inst [$driver getInst]
    if {[is_sequential [$driver_inst getMaster]]} {
      set launch $driver_inst
      break
    }
    if {![regexp {^(BUF|HB[0-9])} [[$driver_inst getMaster] getName]]} break
    if {[dict exists $results [$driver_inst getName]]} {
      lappend held [$driver_inst getName]
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  if {$launch eq ""} {
    error "[$inst getName]/SI: no flop or port found behind it"
  }
  if {$launch eq "port"} continue
  set launch_clock [$launch findITerm CLK]
  set capture_clock [$inst findITerm CLK]
  set launch_latency [clock_latency "[$launch getName]/CLK"]
  set capture_latency [clock_latency "[$inst getName]/CLK"]
  if {$launch_latency eq "" || $capture_latency eq ""} {
    error "No clock latency at the hop from [$launch getName] to [$inst getName]"
  }
  set check_name [string map {\\ ""} "[$inst getName]/SI"]
  if {![dict exists $scan_checks $check_name]} {
    error "$check_name has no hold check in scan shift"
  }
  lassign [dict get $scan_checks $check_name] corner required
  set demand [expr {$required - [early_clock "[$launch getName]/CLK" $corner]}]
  set across [expr {[$launch_clock getNet] ne [$capture_clock getNet]}]
  lappend hop_rows [list $across [llength $held] [expr {$capture_latency - $launch_latency}] $demand \
                        [$launch getName] [$inst getName] [[$launch_clock getNet] getName] [[$capture_clock getNet] getName]]
}
scan_shift 0

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

proc count {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

proc add {name key value} {
  upvar 1 $name sums
  dict set sums $key [expr {[count $sums $key] + $value}]
}

# The tree repair and global routing repair hold with 15 ps of margin.
set repair_margin 15.0
set counts [dict create]
set alone_counts [dict create]
set class_area [dict create]
set class_power [dict create]
foreach name $buffers {
  set class [dict get $results $name class]
  foreach key [list "$class [dict get $results $name mode]" "$class total" \
                   "total [dict get $results $name mode]" "total total" "[dict get $results $name basis] basis"] {
    dict incr counts $key
  }
  foreach mode [dict get $results $name alone] {
    dict incr alone_counts $mode
  }
  set chosen [dict get $results $name chosen]
  if {[dict get $results $name mode] eq "neither" && $chosen ne "" && [dict get $chosen bare] < $repair_margin} {
    dict incr counts "within margin"
  }
  foreach key [list $class total] {
    add class_area $key [dict get $buffer_area $name]
    if {[dict size $buffer_power]} {
      add class_power $key [expr {1e6 * [dict get $buffer_power $name]}]
    }
  }
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out "Hold buffers of [file tail $database]"
puts $out ""
puts $out [format "  %-24s %s" database $database]
puts $out [format "  %-24s %s" parasitics $spef]
if {[dict size $buffer_power]} {
  puts $out [format "  %-24s %s" "instance power" $::env(HOLD_POWER)]
}
puts $out [format "  %-24s %d" "hold buffers" [llength $buffers]]
puts $out [format "  %-24s %d" "named eco_hold_*" [llength [lsearch -all -regexp $buffers {^eco_hold_}]]]
puts $out ""
puts $out "A buffer serves a mode where a path through it that matters in that"
puts $out "mode would miss hold without the hold buffers on it, that is where the"
puts $out "path's slack less their delays is negative. Neither: no such path."
puts $out ""

set header [format "%-22s %10s %8s %8s %8s %8s %10s" class functional shift both neither total "area um2"]
if {[dict size $buffer_power]} {
  append header [format " %10s" "power uW"]
}
puts $out $header
puts $out [string repeat - [string length $header]]
foreach {class label} [concat $class_names {total total}] {
  set line [format "%-22s %10d" $label [count $counts "$class functional"]]
  foreach mode {shift both neither total} {
    append line [format " %8d" [count $counts "$class $mode"]]
  }
  append line [format " %10.1f" [count $class_area $class]]
  if {[dict size $buffer_power]} {
    append line [format " %10.1f" [count $class_power $class]]
  }
  puts $out $line
}
puts $out ""
puts $out [format "  %-46s %d" "classed by timed path" [count $counts "timing basis"]]
puts $out [format "  %-46s %d" "classed by cone, no relevant timed path" [count $counts "cone basis"]]
puts $out [format "  %-46s %d" "serving neither, under $repair_margin ps without them" [count $counts "within margin"]]
foreach mode {functional shift} {
  puts $out [format "  %-46s %d" "whose removal alone misses hold in $mode" [count $alone_counts $mode]]
}

# Scan hops by leaf clock net
puts $out ""
puts $out "Scan hops from flop to flop, by the leaf clock nets of the two flops, in"
puts $out "ps. Skew is the capturing flop's clock latency less the launching flop's,"
puts $out "each midway between early and late, at the fast corner. Demand is the"
puts $out "clock side of the hold check in shift: required time less hold time"
puts $out "and the launching clock's early arrival, at the check's corner."
puts $out ""
set header [format "%-26s %6s %8s %8s %7s %7s %7s %7s %7s" hops count buffered buffers \
                "skew" "min" "max" "demand" "max"]
puts $out $header
puts $out [string repeat - [string length $header]]
foreach across {0 1} {
  foreach only_buffered {0 1} {
    set rows {}
    foreach row $hop_rows {
      lassign $row row_across held
      if {$row_across == $across && (!$only_buffered || $held)} {
        lappend rows $row
      }
    }
    set label [expr {$across ? "across leaf nets" : "within a leaf net"}]
    if {$only_buffered} {
      append label ", buffered"
    }
    if {![llength $rows]} {
      puts $out [format "%-26s %6d" $label 0]
      continue
    }
    set held [lmap row $rows {lindex $row 1}]
    set skews [lmap row $rows {lindex $row 2}]
    set demands [lmap row $rows {lindex $row 3}]
    puts $out [format "%-26s %6d %8d %8d %7.1f %7.1f %7.1f %7.1f %7.1f" $label [llength $rows] \
        [llength [lsearch -all -not -exact $held 0]] [tcl::mathop::+ {*}$held] \
        [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::min {*}$skews] \
        [tcl::mathfunc::max {*}$skews] [expr {[tcl::mathop::+ {*}$demands] / [llength $demands]}] \
        [tcl::mathfunc::max {*}$demands]]
  }
}

# Hold buffers of all hops by demand
puts $out ""
set header [format "%-26s %6s %8s %8s %8s %8s" "demand ps" hops across buffered buffers "per hop"]
puts $out $header
puts $out [string repeat - [string length $header]]
foreach {label low high} {"below 10" -1e9 10 "10 to 20" 10 20 "20 to 30" 20 30 "30 to 40" 30 40
                          "40 to 60" 40 60 "60 and over" 60 1e9} {
  set hops 0
  set across_count 0
  set buffered 0
  set held_total 0
  foreach row $hop_rows {
    lassign $row across held skew demand
    if {$demand < $low || $demand >= $high} continue
    incr hops
    incr across_count $across
    incr held_total $held
    if {$held} {
      incr buffered
    }
  }
  puts $out [format "%-26s %6d %8d %8d %8d %8.2f" $label $hops $across_count $buffered $held_total \
      [expr {$hops ? double($held_total) / $hops : 0.0}]]
}
close $out

# Each buffer's class, mode and worst path
set detail [open [file rootname $report].tsv w]
puts $detail [join {buffer master class mode basis path_mode start end slack_ps held_delay_ps bare_ps alone_misses} "\t"]
foreach name $buffers {
  set result [dict get $results $name]
  set chosen [dict get $result chosen]
  set fields [list $name [[[$block findInst $name] getMaster] getName] [dict get $result class] \
                  [dict get $result mode] [dict get $result basis]]
  if {$chosen ne ""} {
    lappend fields [dict get $chosen mode] [dict get $chosen start] [dict get $chosen end] \
        [format %.2f [dict get $chosen slack]] [format %.2f [dict get $chosen held_delay]] \
        [format %.2f [dict get $chosen bare]]
  } else {
    lappend fields - - - - - -
  }
  lappend fields [join [dict get $result alone] ,]
  puts $detail [join $fields "\t"]
}
close $detail

# Each hop from flop to flop
set hops [open [file rootname $report]_hops.tsv w]
puts $hops [join {launch capture launch_leaf capture_leaf across hold_buffers skew_ps demand_ps} "\t"]
foreach row $hop_rows {
  lassign $row across held skew demand launch capture launch_leaf capture_leaf
  puts $hops [join [list $launch $capture $launch_leaf $capture_leaf $across $held \
                        [format %.2f $skew] [format %.2f $demand]] "\t"]
}
close $hops

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

set unassigned [count $counts "unassigned total"]
utl::report "Hold report: [llength $buffers] buffers, $unassigned unassigned, $cone_misses timed ends outside their cone; see $report"
if {$cone_misses} {
  error "$cone_misses timed paths end outside the buffer's traced cone"
}
if {$unassigned > $unassigned_limit} {
  error "$unassigned hold buffers have no class (limit $unassigned_limit)"
}
