# =====================================================================
# sram_trim.tcl    SRAM clock lead trim on the routed block
# =====================================================================

# Sourced by eco.tcl, with clock_report.tcl loaded, the slow and fast
# corners defined and the extracted parasitics read.
#
# The clock tap stage chooses each macro's tap on the placement estimate,
# which reads the upper levels of the tree slower than the extracted wires
# do. On route-9 the SS lead grew by 4 to 10 ps from that estimate where
# the tap hangs on a leaf net and by 20 to 40 ps where it hangs on an
# upper net, and two macros ended over the 100 ps bound. Here, on the
# extracted wires, a macro whose lead lies outside trim_low to trim_high
# gets its tap buffer in the size and threshold flavour that brings the
# lead nearest to lead_target, keeping the clock pin's slew within
# slew_limit at SS. The buffer keeps its nets, so their extracted wires
# stay in the timing while the masters are tried; a weaker buffer gives a
# later clock pin and a smaller lead. An added delay cell was tried first
# on route-9's routed database, but the macro's clock pin is a large load:
# a BUFx2 or HB cell there took 73 to 334 ps and a slew of 96 to 404 ps.
#
# A macro whose clock pin's slew as built is already over slew_limit may
# take any master that does not make it worse, up to slew_ceiling (the
# macro's clock tables end at 227 ps). On route-14 u_grid.g0's tap buffer
# drove 91 um of wire to a clock pin at the far end of the macro, at
# 190.7 ps, so every master was refused and the lead stayed at 46.6 ps.
#
# Where no master brings the lead up to trim_low, and the tap net's driver
# is a buffer whose input is a clock net, the tap buffer takes its input
# from that net instead and the masters are tried again there. A move
# stands if it brings the lead nearer lead_target without passing
# trim_high, and repeats while the lead stays under trim_low, max_moves
# times at most. The register mean is measured again for each master,
# since a move takes a load off the tree below it. A moved input has no
# extracted wire until the block is routed again, so its lead reads high:
# u_grid.g0 on route-15 moved twice, to clknet_1_1__leaf_clk_grid as
# BUFx16f_ASAP7_75t_R, at 79.1 ps here and 71.5 ps on the final
# extraction. The final stage measures every lead again.

# Lead of a macro at one corner: the mean late arrival at the clock pins
# of the registers that drive its inputs, less the late arrival at its
# own clock pin, as sram_lead.tcl measures it
proc sram_register_pins {name} {
  set data_pins {}
  foreach pin [get_pins -filter "direction == input" "$name/*"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend data_pins $pin
    }
  }
  return [register_clock_pins [get_fanin -to $data_pins -startpoints_only -only_cells -flat]]
}

proc late_pin_arrival {pin corner} {
  set arrival [clock_pin_arrival $pin]
  if {![dict exists $arrival $corner max]} {
    error "[get_full_name $pin]: no clock arrival at the $corner corner"
  }
  return [dict get $arrival $corner max]
}

# The driver of a net, or "" when none
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nearest lead to lead_target over the masters, on the tap net as it
# now stands: a list of distance, master, lead and slew, the master as it
# stands first. Each master tried is reported.
proc best_tap_master {report name tap clock_pin register_pins lead_target slew_bound masters} {
  set lead [expr {[mean [late_arrivals $register_pins slow]] - [late_pin_arrival $clock_pin slow]}]
  set built [$tap getMaster]
  set best [list [expr {abs($lead - $lead_target)}] $built $lead [get_property $clock_pin slew_max]]
  foreach master $masters {
    $tap swapMaster $master
    set lead_new [expr {[mean [late_arrivals $register_pins slow]] - [late_pin_arrival $clock_pin slow]}]
    set slew [get_property $clock_pin slew_max]
    puts $report [format "%-22s %9s %9s %-20s %-20s %9.1f %9.1f  tried on %s" \
        $name "" "" "" [$master getName] $lead_new $slew [[[$tap findITerm A] getNet] getName]]
    if {$slew > $slew_bound} continue
    if {abs($lead_new - $lead_target) < [lindex $best 0]} {
      set best [list [expr {abs($lead_new - $lead_target)}] $master $lead_new $slew]
    }
  }
  $tap swapMaster $built
  return $best
}

# Returns the number of tap buffers resized or moved
proc sram_trim {report_file lead_target trim_low trim_high slew_limit slew_ceiling max_moves masters} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report "SRAM clock lead at SS on the extracted wires, with the tap buffer as built and as trimmed (ps)"
  puts $report "The register mean is taken after any move, the first lead before it."
  puts $report [format "%-22s %9s %9s %-20s %-20s %9s %9s  %s" macro regs_mean lead tap_buffer trimmed_to lead_new slew_new tap_input]
  set trimmed 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    set register_pins [sram_register_pins $name]
    if {![llength $register_pins]} {
      close $report
      error "$name: no clocked register drives its inputs"
    }
    set regs_mean [mean [late_arrivals $register_pins slow]]
    set clock_pin [sta::find_pin "$name/clk"]
    set lead [expr {$regs_mean - [late_pin_arrival $clock_pin slow]}]
    set tap [$block findInst "${name}_clock_tap"]
    if {$tap eq "NULL" || [[$macro findITerm clk] getNet] ne [[$tap findITerm Y] getNet]} {
      close $report
      error "$name: its clock pin is not driven by ${name}_clock_tap"
    }
    set built [$tap getMaster]
    set tap_input [$tap findITerm A]
    set tap_net [$tap_input getNet]
    if {$lead >= $trim_low && $lead <= $trim_high} {
      puts $report [format "%-22s %9.1f %9.1f %-20s %-20s %9s %9s  %s" \
          $name $regs_mean $lead [$built getName] "-" "" "" [$tap_net getName]]
      continue
    }
    set slew_bound [expr {min($slew_ceiling, max($slew_limit, [get_property $clock_pin slew_max]))}]
    set best [best_tap_master $report $name $tap $clock_pin $register_pins $lead_target $slew_bound $masters]
    set input_net $tap_net
    for {set move 0} {$move < $max_moves && [lindex $best 2] < $trim_low} {incr move} {
      set driver [net_driver_iterm $input_net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK"} break
      $tap_input disconnect
      $tap_input connect $upper
      set moved [best_tap_master $report $name $tap $clock_pin $register_pins $lead_target $slew_bound $masters]
      if {[lindex $moved 0] >= [lindex $best 0] || [lindex $moved 2] > $trim_high} {
        $tap_input disconnect
        $tap_input connect $input_net
        break
      }
      set best $moved
      set input_net $upper
    }
    lassign $best distance master lead_new slew
    $tap swapMaster $master
    puts $report [format "%-22s %9.1f %9.1f %-20s %-20s %9.1f %9.1f  %s" \
        $name [mean [late_arrivals $register_pins slow]] $lead [$built getName] [$master getName] \
        $lead_new $slew [$input_net getName]]
    if {$master ne $built || $input_net ne $tap_net} {
      incr trimmed
    }
  }
  close $report
  return $trimmed
}
