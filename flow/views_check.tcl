# =====================================================================
# views_check.tcl    Timing views of the block read back in OpenSTA
# =====================================================================

# Lines starting with MISS fail the check, VIEW lines give its figures.
set views   $::env(VIEWS_DIR)
set work    $::env(WORK_DIR)
set corners {SS TT FF}

proc miss {text} {
  puts "MISS $text"
}

# Runs a reading command, and fails on an error or on any warning: a
# name that matches nothing is only a warning in the timer.
proc quiet {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    miss "$what: $error"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      miss "$what: $line"
    }
  }
  return [expr {!$failed}]
}

proc write_names {name names} {
  set file [open $::work/$name w]
  puts $file [join [lsort $names] "\n"]
  close $file
}

# ---------------------------------------------------------------------
# Cell libraries
# ---------------------------------------------------------------------

# The kit's own Liberty files warn about their output-pin timing groups,
# so only errors count here.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    if {[catch {read_liberty -corner $corner $lib} error]} {
      miss "cell library $lib: $error"
    }
  }
}

# ---------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------

foreach corner $corners {
  set lib $views/hfe_$corner.lib
  if {![quiet "Liberty $lib" {read_liberty -corner $corner $lib}]} continue
  set pins [get_lib_pins -quiet hfe_$corner/hfe/*]
  if {![llength $pins]} {
    miss "Liberty $lib: no cell hfe in library hfe_$corner"
    continue
  }
  set names {}
  foreach pin $pins {
    if {![$pin is_bus]} {
      lappend names [get_name $pin]
    }
  }
  puts "VIEW lib $corner pins [llength $names]"
  write_names lib_pins_$corner.txt $names
}

# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

set netlist $views/hfe.v
if {![quiet "netlist $netlist" {read_verilog $netlist}] || ![quiet "netlist $netlist" {link_design hfe}]} {
  puts "VIEW END"
  exit
}
set names {}
foreach port [get_ports *] {
  if {![$port is_bus]} {
    lappend names [get_name $port]
  }
}
write_names netlist_ports.txt $names
set registers [all_registers -edge_triggered]
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" $registers]
puts "VIEW netlist instances [llength [get_cells *]] registers [llength $registers] scan_flops [llength $scan_flops]"
if {![llength $scan_flops]} {
  miss "netlist $netlist: no scan flop"
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

# A driver without parasitics is allowed only where nothing loads it, as
# on the unread upper APB write data bits.
foreach corner $corners {
  set spef $views/hfe_$corner.spef
  if {![quiet "SPEF $spef" {read_spef -corner $corner $spef}]} continue
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $text -> count names partial]} {
    miss "SPEF $spef: no annotation report ([string trim $text])"
    continue
  }
  set loaded 0
  foreach name $names {
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  puts "VIEW spef $corner unannotated $count loaded $loaded partial $partial"
  if {[llength $names] != $count || $loaded || $partial} {
    miss "SPEF $spef: $count drivers without parasitics, $loaded of them loaded, $partial partly annotated"
  }
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

set sdc $views/hfe.sdc
if {[quiet "SDC $sdc" {read_sdc $sdc}]} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  puts "VIEW sdc clocks [join [lsort $clocks] ,]"
  foreach clock {clk pclk} {
    if {[get_clocks -quiet $clock] eq ""} {
      miss "SDC $sdc: no clock $clock"
    }
  }

  # Worst slacks at each corner, as figures only
  foreach corner $corners {
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
      set text [sta::redirect_string_end]
      set worst ""
      foreach {-> slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        miss "SDC $sdc: no $side slack at $corner ([string trim $text])"
      } else {
        puts "VIEW slack $corner $side $worst"
      }
    }
  }
}
puts "VIEW END"
