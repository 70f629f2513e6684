# =====================================================================
# clock_report.tcl    Insertion delay, skew and SRAM clock offset
# =====================================================================

# Rise arrival of a clock pin at each corner, as {corner {early late}}.
# Only propagated clock paths count.
proc clock_pin_arrival {pin} {
  # Arrivals are searched only on demand, so a slack query brings them up to date.
  sta::worst_slack_cmd max
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $corner $side]} {
        dict set found $corner $side $time
      } elseif {$side eq "min"} {
        dict set found $corner $side [expr {min($time, [dict get $found $corner $side])}]
      } else {
        dict set found $corner $side [expr {max($time, [dict get $found $corner $side])}]
      }
    }
    $paths finish
  }
  return $found
}

# Late arrival of each pin at one corner; pins without a clock are left out
proc late_arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    set arrival [clock_pin_arrival $pin]
    if {[dict exists $arrival $corner max]} {
      lappend times [dict get $arrival $corner max]
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the flops among a list of instances
proc register_clock_pins {instances} {
  set found {}
  foreach inst $instances {
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && [regexp {^(DFF|SDF|ASYNC)} [$cell name]]} {
      lappend found [$inst find_pin CLK]
    }
  }
  return [lsort -unique $found]
}

proc report_clock_tree {file} {
  set out [open $file w]
  set block [ord::get_db_block]

  # Register sinks of each clock
  set sinks {}
  foreach clock {clk pclk} {
    dict set sinks $clock [all_registers -clock $clock -edge_triggered -clock_pins]
  }

  # Port registers: first and last registers of the port paths
  set inputs  [get_ports -filter "direction == input" {net_* sol_*}]
  set outputs [get_ports -filter "direction == output" {net_* sol_* blk_*}]
  set capture [get_fanout -from $inputs -endpoints_only -only_cells -flat]
  set launch  [get_fanin -to $outputs -startpoints_only -only_cells -flat]
  set port_pins [register_clock_pins [concat $capture $launch]]

  # SRAM macros and the registers that drive their inputs
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }

  lassign [::clock_arrival::measure clk] clock_name latencies latency_means

  foreach corner {slow fast} {
    puts $out [format "Corner %s" $corner]
    puts $out [format "  %-26s %8s %8s %8s %8s %7s" clock registers min mean max spread]
    foreach clock {clk pclk} {
      set times [late_arrivals [dict get $sinks $clock] $corner]
      if {![llength $times]} {
        error "clock_report: no propagated arrival for $clock at $corner"
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $out [format "  %-26s %8d %8.1f %8.1f %8.1f %7.1f" $clock [llength $times] $low [mean $times] $high [expr {$high - $low}]]
    }

    # Port registers against the mean of all clk registers, both taken
    # midway between early and late arrival as the port skew check takes
    # them. The reset synchronizer's last stage starts only the paths of
    # the forced-low outputs, which have their own exception.
    set offsets {}
    foreach pin $port_pins {
      if {[get_full_name $pin] eq "u_clocks.u_sync_core.u_stage2/CLK"} continue
      if {[dict exists $latencies $pin $corner]} {
        lappend offsets [sta::time_sta_ui [expr {[dict get $latencies $pin $corner] - [dict get $latency_means $corner]}]]
      }
    }
    puts $out [format "  %-26s %8d %8.1f %8.1f %8.1f   from the clk mean, midway" "port registers" [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [mean $offsets] [tcl::mathfunc::max {*}$offsets]]

    # SRAM clock pins ahead of their input registers
    puts $out [format "  %-26s %8s %8s %8s %8s" macro inputs clk_pin registers ahead]
    foreach name $macros {
      set macro_pin [sta::find_pin "$name/clk"]
      set macro_time [late_arrivals [list $macro_pin] $corner]
      set data_pins {}
      foreach pin [get_pins -filter "direction == input" "$name/*"] {
        if {![string match */clk [get_full_name $pin]]} {
          lappend data_pins $pin
        }
      }
      set drivers [get_fanin -to $data_pins -startpoints_only -only_cells -flat]
      set register_times [late_arrivals [register_clock_pins $drivers] $corner]
      if {![llength $macro_time] || ![llength $register_times]} {
        error "clock_report: $name has no clock arrival at $corner"
      }
      set register_mean [mean $register_times]
      puts $out [format "  %-26s %8d %8.1f %8.1f %8.1f" $name [llength $register_times] \
          [lindex $macro_time 0] $register_mean [expr {$register_mean - [lindex $macro_time 0]}]]
    }
  }
  close $out
}
