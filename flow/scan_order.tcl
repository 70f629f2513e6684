# =====================================================================
# scan_order.tcl    Scan chains ordered again by leaf clock net
# =====================================================================

# Sourced by cts_repair.tcl once the tree and its useful-skew buffers
# stand, ahead of hold repair. scan_chains.tcl stitched each chain before
# the tree, by location and clock gate; the tree builder then clusters a
# gate's registers into leaf nets, and a chain step between two leaf nets
# carries their skew into its hold check. On route-10's layout 5,104 of
# the 12,214 steps crossed leaf nets and 2,546 of those had a hold
# buffer, against 20 of the 7,110 steps within a leaf net (make
# hold-report). Each chain keeps its flops, its ports and its place on
# the die; its steps are reordered so that each leaf net's flops follow
# one another, leaf nets in the order in which the chain first reached
# them, flops within a leaf net in their old order. A synchronizer's
# first stage stays just ahead of its second, so that no chain ends on it.

namespace eval scan_order {
  variable chains 9

  proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
  }

  proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
  }

  # The scan inputs that a net reaches, directly or through buffers
  proc scan_loads {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 4} {
      return $found
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        }
      } elseif {[is_buffer $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set found [concat $found [scan_loads [$pin getNet] [expr {$depth + 1}]]]
          }
        }
      }
    }
    return $found
  }

  # The buffer between a scan port and the chain, and the net on its
  # chain side
  proc port_buffer {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match scan_buffer_* [$inst getName]]} {
        return $inst
      }
    }
    error "No buffer at scan port [$bterm getName]"
  }

  proc buffer_pin {buffer output} {
    foreach pin [$buffer getITerms] {
      if {$output ? [$pin isOutputSignal] : [$pin isInputSignal]} {
        return $pin
      }
    }
    error "Buffer [$buffer getName] has no such pin"
  }

  # Whether an input pin leads to a buffer's input through buffers
  proc leads_to {iterm target {depth 0}} {
    set inst [$iterm getInst]
    if {$inst eq $target} {
      return 1
    }
    if {$depth > 6 || ![is_buffer $inst]} {
      return 0
    }
    foreach pin [[[buffer_pin $inst 1] getNet] getITerms] {
      if {![$pin isOutputSignal] && [leads_to $pin $target [expr {$depth + 1}]]} {
        return 1
      }
    }
    return 0
  }

  # The flops of a chain from its input port on, the net at the first
  # flop's scan input, and the pin on the last flop's output that leads
  # to the output port. Buffers that the resizer put at either end of a
  # chain, for a long wire to its port, stay there.
  proc trace {block index} {
    set in_buffer [port_buffer [$block findBTerm "scan_in\[$index\]"]]
    set net [[buffer_pin $in_buffer 1] getNet]
    set flops {}
    set seen [dict create]
    while {1} {
      set loads [scan_loads $net]
      if {![llength $loads]} break
      if {[llength $loads] > 1} {
        error "Chain $index forks after [llength $flops] flops"
      }
      set flop [[lindex $loads 0] getInst]
      if {[dict exists $seen [$flop getName]]} {
        error "Chain $index reaches [$flop getName] twice"
      }
      dict set seen [$flop getName] 1
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {![llength $flops]} {
      error "Chain $index has no flop"
    }
    set out_buffer [port_buffer [$block findBTerm "scan_out\[$index\]"]]
    set tail ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [leads_to $iterm $out_buffer]} {
        set tail $iterm
      }
    }
    if {$tail eq ""} {
      error "Chain $index does not end at its output port"
    }
    return [list [[[lindex $flops 0] findITerm SI] getNet] $flops $tail]
  }

  # The clock net one level up the tree from a clock net: the input of
  # its driver, a buffer, an inverter or a clock gate. A net without such
  # a driver is its own parent.
  proc parent_net {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            return [$pin getNet]
          }
        }
      }
    }
    return $net
  }

  # A flop's clock nets from the leaf up, three levels
  proc clock_path {flop} {
    set leaf [[$flop findITerm CLK] getNet]
    set parent [parent_net $leaf]
    set grandparent [parent_net $parent]
    return [list [$grandparent getName] [$parent getName] [$leaf getName]]
  }

  # Units of one or two flops (a synchronizer's stages), in chain order,
  # with the first flop's clock path
  proc units {flops} {
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set flop [lindex $flops $i]
      set unit [list $flop]
      if {[regexp {\.u_sync_\w+\.meta_q} [$flop getName]]} {
        incr i
        if {$i >= [llength $flops]} {
          error "Synchronizer stage [$flop getName] ends its chain"
        }
        lappend unit [lindex $flops $i]
      }
      lappend units [list [clock_path $flop] $unit]
    }
    return $units
  }

  # Stable grouping of the units by grandparent, parent and leaf net, each
  # in order of the chain's first reach, so that a step that leaves a leaf
  # net goes to a sibling where it can
  proc group {units} {
    set first [dict create]
    set keyed {}
    set index 0
    foreach entry $units {
      lassign $entry path unit
      set key {}
      for {set level 1} {$level <= 3} {incr level} {
        set prefix [lrange $path 0 [expr {$level - 1}]]
        if {![dict exists $first $prefix]} {
          dict set first $prefix $index
        }
        lappend key [format %06d [dict get $first $prefix]]
      }
      lappend keyed [list [join $key .] [format %06d $index] $unit]
      incr index
    }
    set ordered {}
    foreach entry [lsort -index 0 [lsort -index 1 $keyed]] {
      set ordered [concat $ordered [lindex $entry 2]]
    }
    return $ordered
  }

  # Steps between two leaf nets, and between two parent nets, along a
  # list of flops
  proc crossings {flops} {
    set leaves 0
    set parents 0
    set previous {}
    foreach flop $flops {
      set path [clock_path $flop]
      if {[llength $previous]} {
        if {[lindex $path 2] ne [lindex $previous 2]} {
          incr leaves
        }
        if {[lindex $path 1] ne [lindex $previous 1]} {
          incr parents
        }
      }
      set previous $path
    }
    return [list $leaves $parents]
  }

  proc vector_add {a b} {
    return [lmap x $a y $b {expr {$x + $y}}]
  }

  # Buffers left with no load, and their output nets, go
  proc remove_idle_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
      set again 0
      foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [string match scan_buffer_* [$inst getName]]} continue
        set output [buffer_pin $inst 1]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
    return $removed
  }

  # Orders every chain again; reports each chain's leaf crossings before
  # and after, and returns the totals
  proc order_chains {} {
    variable chains
    set block [ord::get_db_block]
    set total_before {0 0}
    set total_after {0 0}
    set members [dict create]
    for {set index 0} {$index < $chains} {incr index} {
      lassign [trace $block $index] net flops tail
      dict set members $index [lsort [lmap flop $flops {$flop getName}]]
      set ordered [group [units $flops]]
      if {[llength $ordered] != [llength $flops]} {
        error "Chain $index: [llength $ordered] flops ordered of [llength $flops]"
      }
      set before [crossings $flops]
      set after  [crossings $ordered]
      foreach flop $ordered {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
      }
      $tail disconnect
      $tail connect $net
      utl::report [format "Scan chain %d: %5d flops; steps between leaf nets %4d before, %4d after; between parent nets %4d before, %4d after" \
          $index [llength $flops] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
      set total_before [vector_add $total_before $before]
      set total_after [vector_add $total_after $after]
    }
    set removed [remove_idle_buffers $block]
    utl::report "Scan chains: steps between leaf nets [lindex $total_before 0] before, [lindex $total_after 0] after; between parent nets [lindex $total_before 1] before, [lindex $total_after 1] after; $removed idle buffers removed"
    # The chains trace again from port to port, with the same flops
    for {set index 0} {$index < $chains} {incr index} {
      set flops [lindex [trace $block $index] 1]
      if {[lsort [lmap flop $flops {$flop getName}]] ne [dict get $members $index]} {
        error "Chain $index lost or gained flops in the new order"
      }
    }
    return [list $total_before $total_after]
  }
}
