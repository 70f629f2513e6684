# =====================================================================
# clock_balance.tcl    Measured trim of the clock tree's leaf arrivals
# =====================================================================

# Sourced by clock_taps.tcl, with clock_report.tcl loaded and the tree's
# parasitics estimated.
#
# The tree builder balances the gated subtrees against the ungated one
# from its own delay estimate, and misses: on route-2's tree the leaf
# nets' registers sat from 59 ps before to 101 ps after the register mean
# at SS, and the port registers, on the ungated branch and in the ingress
# unit, were the latest of all. Here the registers of each leaf net are
# timed with the M5 clock wire RC, and two edits are made in rounds, each
# round measured again:
#
#   removal   a delay buffer of the tree builder goes where the leaves
#             below it are late: the middle of their range by three
#             quarters of the buffer's own delay, their mean by half of
#             it, and none would then be more than 50 ps early;
#   addition  a BUFx4 goes ahead of a tree buffer where the leaves below
#             it are early by the same measures against the added delay
#             (15 ps), and none would then be more than 25 ps late. The
#             registers of a net that also feeds tree cells get a buffer
#             of their own.
#
# Removals run first, since they also save power in the always-on part
# of the tree; additions come after, and a second pass of each follows.

# Driver of a net, also used by the clock-tap stage
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock input of a tree cell: A of a buffer or inverter, CLK of a gate
proc balance_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc balance_is_tree_cell {inst} {
  return [regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]
}

# Register leaf nets below a net, through buffers, inverters and gates
proc balance_leaves_below {net leaf_nets} {
  set found {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    if {[dict exists $leaf_nets [$current getName]]} {
      lappend found [$current getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![balance_is_tree_cell $inst]} continue
      if {$iterm ne [balance_clock_input $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend waiting [$out getNet]
        }
      }
    }
  }
  return $found
}

proc balance_arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [clock_pin_arrival $pin]
  if {![dict exists $arrival $corner max]} {
    return ""
  }
  return [dict get $arrival $corner max]
}

proc balance_leaf_means {} {
  set block [ord::get_db_block]
  set sums [dict create]
  set all {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [clock_pin_arrival $pin]
    if {![dict exists $arrival slow max]} continue
    set t [dict get $arrival slow max]
    lappend all $t
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend sums $net $t
  }
  set means [dict create]
  dict for {net times} $sums {
    dict set means $net [list [mean $times] [llength $times]]
  }
  return [list [mean $all] $means]
}

proc balance_remove_buffer {inst} {
  set block [ord::get_db_block]
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  # A macro that names the removed net as its clock net takes the input net
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set property [odb::dbStringProperty_find $macro clock_net]
    if {$property ne "NULL" && [$property getValue] eq [$out_net getName]} {
      $property setValue [$in_net getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc balance_add_buffer {driver_inst master index} {
  set block [ord::get_db_block]
  set input [balance_clock_input $driver_inst]
  set in_net [$input getNet]
  set buffer [odb::dbInst_create $block $master "clock_balance_$index"]
  set net [odb::dbNet_create $block "clock_balance_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$driver_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Leaves below each tree cell, with their registers' mean offset from the
# target and the least and largest leaf offset
proc balance_candidates {pattern means target} {
  set block [ord::get_db_block]
  set leaf_names [dict create]
  dict for {net entry} $means {
    dict set leaf_names $net 1
  }
  set found {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set leaves [balance_leaves_below $out $leaf_names]
    if {![llength $leaves]} continue
    set sum 0.0
    set count 0
    set low 1e9
    set high -1e9
    foreach leaf $leaves {
      lassign [dict get $means $leaf] time n
      set offset [expr {$time - $target}]
      set sum [expr {$sum + $offset * $n}]
      incr count $n
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    lappend found [list $count $inst $leaves [expr {$sum / $count}] $low $high]
  }
  return [lsort -integer -decreasing -index 0 $found]
}

proc balance_status {round target means} {
  set offsets {}
  dict for {net entry} $means {
    lappend offsets [expr {[lindex $entry 0] - $target}]
  }
  set low  [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  utl::report [format "Leaf balance round %s: register mean %.1f ps, leaves %+.1f to %+.1f ps" \
      $round $target $low $high]
  return [list $low $high]
}

# A buffer of its own for the registers of a net that also feeds tree
# cells, which then arrive later without the tree cells
proc balance_split_registers {net master index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "clock_balance_$index"]
  set new_net [odb::dbNet_create $block "clock_balance_net_$index"]
  $new_net setSigType CLOCK
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[balance_is_tree_cell [$iterm getInst]]} continue
    lappend moved $iterm
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  lassign [[[lindex $moved 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc balance_mixed {net} {
  set registers 0
  set cells 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[balance_is_tree_cell [$iterm getInst]]} {
      incr cells
    } else {
      incr registers
    }
  }
  return [expr {$registers && $cells}]
}

proc leaf_balance {rounds report} {
  set block [ord::get_db_block]
  set add_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  set add_delay 15.0
  set floor -50.0
  set added 0
  set removed 0
  set out [open $report w]
  puts $out [format "%-6s %-8s %8s %8s %8s %7s" round step mean low high changed]
  # Removals first, while the late subtrees come in; then additions
  foreach phase {remove add remove add} {
    for {set round 0} {$round < $rounds} {incr round} {
      lassign [balance_leaf_means] target means
      lassign [balance_status $round $target $means] low high
      set covered [dict create]
      set changed 0
      if {$phase eq "remove"} {
        set candidates [balance_candidates delaybuf_* $means $target]
      } else {
        set candidates [balance_candidates * $means $target]
      }
      foreach entry $candidates {
        lassign $entry count inst leaves mean_offset low_offset high_offset
        set clash 0
        foreach leaf $leaves {
          if {[dict exists $covered $leaf]} {
            set clash 1
            break
          }
        }
        if {$clash} continue
        if {$phase eq "remove"} {
          set delay [expr {[balance_arrival [$inst findITerm Y] slow] - [balance_arrival [$inst findITerm A] slow]}]
          set middle [expr {($low_offset + $high_offset) / 2.0}]
          if {$middle < 0.75 * $delay || $mean_offset < 0.5 * $delay || $low_offset - $delay < $floor} continue
          balance_remove_buffer $inst
          incr removed
        } else {
          set middle [expr {($low_offset + $high_offset) / 2.0}]
          if {$middle > -0.75 * $add_delay || $mean_offset > -0.5 * $add_delay || $high_offset + $add_delay > 25.0} continue
          balance_add_buffer $inst $add_master [incr added]
        }
        incr changed
        foreach leaf $leaves {
          dict set covered $leaf 1
        }
      }
      if {$phase eq "add"} {
        dict for {net entry} $means {
          if {[dict exists $covered $net]} continue
          if {[lindex $entry 0] - $target > -$add_delay} continue
          set db_net [$block findNet $net]
          if {![balance_mixed $db_net]} continue
          balance_split_registers $db_net $add_master [incr added]
          incr changed
        }
      }
      puts $out [format "%-6s %-8s %8.1f %+8.1f %+8.1f %7d" $round $phase $target $low $high $changed]
      if {!$changed} break
      estimate_parasitics -placement
    }
  }
  lassign [balance_leaf_means] target means
  lassign [balance_status end $target $means] low high
  puts $out [format "%-6s %-8s %8.1f %+8.1f %+8.1f %7s" end "" $target $low $high ""]
  close $out
  return [list $removed $added]
}
