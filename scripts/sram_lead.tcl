# =====================================================================
# sram_lead.tcl    SRAM clock lead at one corner, extracted parasitics
# =====================================================================

# Usage: openroad -no_splash -exit scripts/sram_lead.tcl, with CORNER,
# LIBS, PLATFORM_TCL, DB, SPEF, SDC and OUT set as scripts/sram_lead.py
# sets them. A session loads one corner only.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc stop {text} {
  puts "ERROR $text"
  puts "SRAM LEAD FAIL"
  exit 2
}

proc need_file {path} {
  if {![file isfile $path]} {
    stop "$path does not exist"
  }
}

proc warnings_in {messages} {
  return [regexp -all -line {^\[WARNING STA-[0-9]+\]} $messages]
}

set corner    [setting CORNER]
set libraries [setting LIBS]
set db_path   [setting DB]
set spef_path [setting SPEF]
set sdc_path  [setting SDC]
set out_path  [setting OUT]
foreach path [concat [setting PLATFORM_TCL] $libraries $db_path $spef_path $sdc_path] {
  need_file $path
}

# ---------------------------------------------------------------------
# Design, parasitics and constraints
# ---------------------------------------------------------------------

source $::env(PLATFORM_TCL)
foreach lib $libraries {
  if {[catch {read_liberty $lib} message]} {
    stop "$lib: $message"
  }
}

if {[catch {read_db $db_path} message]} {
  stop "$db_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_path holds no block"
}

utl::teeStringBegin
set failed [catch {read_spef $spef_path} message]
set spef_messages [utl::teeStringEnd]
if {$failed} {
  stop "$spef_path: $message"
}

# A name that matches nothing is only a warning in the timer, so any
# warning while the constraints are read stops the check.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $sdc_path} message]
set sdc_messages [utl::teeStringEnd]
if {$failed} {
  stop "$sdc_path: $message"
}
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_messages found]} {
  stop "$sdc_path: $found"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------

# Late arrival in ps of the rising clk edge at a clock pin, or "" where
# clk does not reach it uninverted
set arrival_of [dict create]
proc clk_arrival {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::arrival_of $key]} {
    return [dict get $::arrival_of $key]
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  dict set ::arrival_of $key $latest
  return $latest
}

proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc lib_property {pin name} {
  set port [$pin liberty_port]
  if {$port eq "NULL"} {
    return 0
  }
  return [get_property $port $name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals are searched only on demand, so a slack query brings them up
# to date.
sta::worst_slack_cmd max

# ---------------------------------------------------------------------
# Macros and the registers behind their inputs
# ---------------------------------------------------------------------

set out [open $out_path w]
puts $out [join [list corner $corner] \t]
puts $out [join [list database $db_path] \t]
puts $out [join [list parasitics $spef_path] \t]
puts $out [join [list constraints $sdc_path] \t]
puts $out [join [list liberty [llength $libraries]] \t]
puts $out [join [list spef_warnings [warnings_in $spef_messages]] \t]

set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  incr macros

  set macro_clock {}
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[lib_property $pin is_clock]} {
      lappend macro_clock $pin
    } else {
      lappend data_pins $pin
    }
  }
  if {[llength $macro_clock] != 1} {
    stop "$name ($master) has [llength $macro_clock] Liberty clock pins"
  }
  if {![llength $data_pins]} {
    stop "$name ($master) has no input pins besides its clock"
  }
  set macro_clock [lindex $macro_clock 0]
  set macro_time [clk_arrival $macro_clock]
  if {$macro_time eq ""} {
    stop "clk does not reach [get_full_name $macro_clock] at $corner"
  }

  # Start points behind the data pins: register clock pins count, and
  # ports, macros and registers outside clk are listed apart.
  set times {}
  set others 0
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      set kind port
    } elseif {[is_macro $start]} {
      set kind macro
    } elseif {![lib_property $start is_register_clock]} {
      set kind other
    } elseif {[set time [clk_arrival $start]] eq ""} {
      set kind "not clk"
    } else {
      lappend times $time
      continue
    }
    incr others
    puts $out [join [list start $name [get_full_name $start] $kind] \t]
  }
  if {![llength $times]} {
    stop "no register in clk drives the inputs of $name at $corner"
  }
  set register_mean [mean $times]
  puts $out [join [list macro $name $master [get_full_name $macro_clock] [llength $times] $others \
      [format %.3f $macro_time] [format %.3f $register_mean] [format %.3f [expr {$register_mean - $macro_time}]] \
      [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f [tcl::mathfunc::max {*}$times]]] \t]
}
if {!$macros} {
  stop "$db_path holds no macros"
}

# ---------------------------------------------------------------------
# Annotation of the clock network
# ---------------------------------------------------------------------

# Every net on the way from a clock source to a measured pin must be
# annotated from the SPEF, the whole tree above it included.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "the parasitic annotation report cannot be read"
}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL" && [llength [set port [get_ports -quiet $driver]]] == 1} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin eq "NULL"} {
    stop "the driver $driver of the annotation report is not found"
  }
  if {[sta::is_clock $pin]} {
    lappend missing $driver
  }
}
puts $out [join [list annotation $unannotated $partial [llength $missing]] \t]
foreach driver [lsort -unique $missing] {
  puts $out [join [list unannotated_clock $driver] \t]
}

puts $out [join [list end $macros] \t]
close $out
puts "SRAM lead at $corner written to $out_path"
