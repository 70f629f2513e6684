# =====================================================================
# design_metrics.tcl    Clock gating, SLVT share and utilization
# =====================================================================

# Usage: openroad -no_splash -exit scripts/design_metrics.tcl, with DB
# and FLOORPLAN set to override the defaults below
set gated_min_pct   90.0
set slvt_max_pct    35.0
set util_target_pct 54.0
set util_room_pct   1.0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {text} {
  puts "ERROR $text"
  puts "DESIGN METRICS FAIL"
  exit 2
}

proc open_block {path} {
  if {![file isfile $path]} {
    stop "database $path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    stop "database $path holds no block"
  }
  return [[$db getChip] getBlock]
}

set final_path     [setting DB build/flow/results/hfe/6_final.odb]
set floorplan_path [setting FLOORPLAN build/flow/results/hfe/2_1_floorplan.odb]
set block          [open_block $final_path]
set plan           [open_block $floorplan_path]

# ---------------------------------------------------------------------
# Kinds of cell
# ---------------------------------------------------------------------

# ASAP7 gives its decap cells the fill class CORE SPACER, so the name
# tells them apart.
proc kind_of {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  } elseif {[string match DECAP* $name]} {
    return decap
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
    return tap
  } elseif {$type eq "CORE_SPACER" || [string match FILL* $name]} {
    return fill
  }
  return cell
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------------
# Clock sources
# ---------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName]]
    }
  }
  return [list open {}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A gate whose enable or test enable is tied high stays open, so the
# trace goes on through its clock input.
proc held_open {inst} {
  foreach pin {ENA SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [driver_of [$iterm getNet]] type driver
    if {$type eq "iterm" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Result: {gate NAME}, {port NAME}, {logic MASTER} or {open -}
set source_of [dict create]

proc clock_source {net} {
  if {$net eq "NULL"} {
    return {open -}
  }
  set key [$net getName]
  if {[dict exists $::source_of $key]} {
    return [dict get $::source_of $key]
  }
  dict set ::source_of $key {loop -}
  lassign [driver_of $net] type driver
  if {$type eq "port"} {
    set result [list port $driver]
  } elseif {$type eq "open"} {
    set result {open -}
  } else {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK" && ![held_open $inst]} {
      set result [list gate [$inst getName]]
    } elseif {[string match ICG* $master]} {
      set result [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF|CLKBUF)} $master]} {
      set input [input_of $inst]
      set result [expr {$input eq "NULL" ? {open -} : [clock_source [$input getNet]]}]
    } else {
      set result [list logic $master]
    }
  }
  dict set ::source_of $key $result
  return $result
}

# Copies of a generate block count as one unit (u_tracker.g_block[*]).
proc unit_of {name} {
  set parts [lrange [split $name .] 0 end-1]
  if {![llength $parts]} {
    return "(top level)"
  }
  regsub -all {\\?\[[0-9]+\\?\]} [join [lrange $parts 0 1] .] {[*]} unit
  return $unit
}

# ---------------------------------------------------------------------
# Survey of the database
# ---------------------------------------------------------------------

foreach kind {macro tap decap fill cell} {
  set count($kind) 0
  set slvt($kind)  0
}
set flops     0
set gated     0
set ungated   [dict create]
set unknown   [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set kind   [kind_of $master]
  incr count($kind)
  if {[string match *_SL $name]} {
    incr slvt($kind)
  }
  if {$kind ne "cell"} continue

  set clock [clock_iterm $inst]
  if {$clock eq "NULL" || [string match ICG* $name]} continue
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    dict lappend unknown $name [$inst getName]
    continue
  }
  incr flops
  lassign [clock_source [$clock getNet]] type from
  if {$type eq "gate"} {
    incr gated
  } else {
    set unit [unit_of [$inst getName]]
    dict incr ungated "$unit\t$type $from"
  }
}

set instances [expr {$count(macro) + $count(tap) + $count(decap) + $count(fill) + $count(cell)}]
if {$instances == 0 || $count(cell) == 0} {
  stop "$final_path holds no standard cells"
}
if {$flops == 0} {
  stop "$final_path holds no flops"
}

# ---------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------

proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set result [dict create macro 0.0 cell 0.0 physical 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind [kind_of $master]
    if {$kind ni {macro cell}} {
      set kind physical
    }
    dict set result $kind [expr {[dict get $result $kind] + $area}]
  }
  set core [$block getCoreArea]
  dict set result core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {[dict get $result core] <= 0.0} {
    stop "[$block getName] has no core area"
  }
  dict set result pct [expr {100.0 * ([dict get $result cell] + [dict get $result macro]) / [dict get $result core]}]
  return $result
}

set start_area [areas $plan]
set final_area [areas $block]
if {[dict get $start_area cell] <= 0.0} {
  stop "$floorplan_path holds no standard cells"
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

set gated_pct   [expr {100.0 * $gated / $flops}]
set logic       [expr {$instances - $count(tap) - $count(decap) - $count(fill)}]
set slvt_all    [expr {$slvt(macro) + $slvt(tap) + $slvt(decap) + $slvt(fill) + $slvt(cell)}]
set slvt_logic  [expr {$slvt_all - $slvt(tap) - $slvt(decap) - $slvt(fill)}]
set slvt_pct    [expr {100.0 * $slvt_logic / $logic}]
set start_pct   [dict get $start_area pct]

puts "Design metrics of $final_path"
puts "Floorplan stage from $floorplan_path"
puts ""
puts "Clock gating"
puts [format "  %-40s %8d" "Flops (DFF, SDF, ASYNC_DFF)" $flops]
puts [format "  %-40s %8d" "Behind a clock gate" $gated]
puts [format "  %-40s %8d" "Not behind a clock gate" [expr {$flops - $gated}]]
puts [format "  %-40s %8d" "Clock gates (ICG)" [llength [lsearch -all -glob \
    [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]]
if {[dict size $ungated]} {
  puts ""
  puts "Ungated flops by unit and clock source"
  foreach key [lsort [dict keys $ungated]] {
    lassign [split $key \t] unit from
    puts [format "  %-40s %8d   %s" $unit [dict get $ungated $key] $from]
  }
}
if {[dict size $unknown]} {
  puts ""
  puts "Clocked cells that are neither flops nor clock gates"
  dict for {master names} $unknown {
    puts [format "  %-40s %8d   such as %s" $master [llength $names] [lindex $names 0]]
  }
}

puts ""
puts "SLVT cells (masters ending in _SL)"
puts [format "  %-40s %8s %8s %8s" "Instances counted" "All" "SLVT" "Share"]
puts [format "  %-40s %8d %8d %7.2f%%" "Every instance" $instances $slvt_all [expr {100.0 * $slvt_all / $instances}]]
puts [format "  %-40s %8d %8d %7.2f%%" "Without fill, tap and decap (judged)" $logic $slvt_logic $slvt_pct]
puts [format "  %-40s %8d" "Of which macros" $count(macro)]
puts [format "  %-40s %8d" "Fill, tap and decap" [expr {$count(fill) + $count(tap) + $count(decap)}]]

puts ""
puts "Utilization (standard cells and macros over the core)"
puts [format "  %-40s %12s %12s" "" "Floorplan" "Given"]
foreach {label key} {"Core area (um2)" core "Macro area (um2)" macro "Standard-cell area (um2)" cell "Fill, tap and decap area (um2)" physical} {
  puts [format "  %-40s %12.1f %12.1f" $label [dict get $start_area $key] [dict get $final_area $key]]
}
puts [format "  %-40s %11.2f%% %11.2f%%" "Utilization" $start_pct [dict get $final_area pct]]

# ---------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------

set failed 0
proc judge {name ok text} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failed
  }
}

puts ""
judge gated_flops [expr {$gated_pct >= $gated_min_pct && ![dict size $unknown]}] \
    [format "%.2f%% of %d flops behind a clock gate (at least %.0f%%)%s" $gated_pct $flops $gated_min_pct \
        [expr {[dict size $unknown] ? ", with clocked cells of no known kind" : ""}]]
judge slvt_cells [expr {$slvt_pct <= $slvt_max_pct}] \
    [format "%.2f%% of %d instances without fill, tap and decap (at most %.0f%%)" $slvt_pct $logic $slvt_max_pct]
judge start_utilization [expr {abs($start_pct - $util_target_pct) <= $util_room_pct}] \
    [format "%.2f%% at the floorplan (%.0f%% +- %.0f)" $start_pct $util_target_pct $util_room_pct]
puts [format "%-5s %-22s %s" INFO final_utilization [format "%.2f%%, reported only" [dict get $final_area pct]]]

if {$failed} {
  puts "DESIGN METRICS FAIL ($failed missed)"
  exit 1
}
puts "DESIGN METRICS PASS"
