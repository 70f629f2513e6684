# =====================================================================
# scan_chains.tcl    Scan chains stitched by cell location
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 3_1_global_place.odb

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {net} {
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            set input $pin
          }
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops whose D the output of a flop reaches through a few gates
proc data_loads {flop} {
  set found {}
  set waiting [list [list [[$flop findITerm QN] getNet] 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net depth
    if {$net eq "NULL" || $depth > 4} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![regexp {^(DFF|ICG)} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend waiting [list [$pin getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ---------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------

# A synchronizer's first stage may feed only its second stage, so each
# such pair is one unit of a chain, in that order. No chain can then end
# on a first stage.
set units {clk {} pclk {}}
set taken {}
set pairs {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  if {[dict exists $taken [$flop getName]] || ![regexp {\.u_sync_\w+\.meta_q} [$flop getName]]} continue
  set second [data_loads $flop]
  if {[llength $second] != 1} {
    error "Synchronizer stage [$flop getName] feeds [llength $second] flops"
  }
  dict set taken [$flop getName] 1
  dict set taken [[lindex $second 0] getName] 1
  lappend pairs [list $flop [lindex $second 0]]
}
set singles {}
foreach flop $flops {
  if {![dict exists $taken [$flop getName]]} {
    lappend singles [list $flop]
  }
}
foreach unit [concat $pairs $singles] {
  set first [lindex $unit 0]
  set clock [clock_source [[$first findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    error "[$first getName] is clocked from '$clock'"
  }
  lassign [$first getLocation] x y
  dict lappend units $clock [list [um $x] [um $y] $unit [[[$first findITerm CLK] getNet] getName]]
}

# ---------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------

# Units run in rows of 5 um, west to east and back, up one half of a
# stripe and down the other, so that both ends of a chain lie near the
# scan ports on the south edge.
set band 5.0

proc serpentine {items upward} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $::band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc chain_order {items} {
  set items [lsort -real -index 0 $items]
  set half [expr {[llength $items] / 2}]
  return [concat [serpentine [lrange $items 0 [expr {$half - 1}]] 1] \
                 [serpentine [lrange $items $half end] 0]]
}

# Flops behind one clock gate share a subtree, and the tree builder
# leaves up to 175 ps between subtrees. So a chain runs through each
# gate's flops in turn, and only its steps between gates need hold
# buffers. The gates' groups follow the serpentine by their centres.
proc gated_chain_order {items} {
  set groups [dict create]
  foreach item $items {
    dict lappend groups [lindex $item 3] $item
  }
  set centres {}
  dict for {net members} $groups {
    set x [mean_of [lmap member $members {lindex $member 0}]]
    set y [mean_of [lmap member $members {lindex $member 1}]]
    lappend centres [list $x $y $net]
  }
  set ordered {}
  foreach centre [chain_order $centres] {
    set members [dict get $groups [lindex $centre 2]]
    set ordered [concat $ordered [serpentine $members 1]]
  }
  return $ordered
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clk flops are cut into eight stripes of equal length from west to east
set core_units [lsort -real -index 0 [dict get $units clk]]
set core_flops 0
foreach item $core_units {
  incr core_flops [llength [lindex $item 2]]
}
set chains {}
set stripe {}
set count 0
set index 0
foreach item $core_units {
  lappend stripe $item
  incr count [llength [lindex $item 2]]
  if {$index < 7 && $count >= ($index + 1) * $core_flops / 8.0} {
    lappend chains [gated_chain_order $stripe]
    set stripe {}
    incr index
  }
}
lappend chains [gated_chain_order $stripe]
lappend chains [gated_chain_order [dict get $units pclk]]

# ---------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------

proc port_buffer {bterm input output} {
  set name [regsub -all {[\[\]]} "scan_buffer_[$bterm getName]" _]
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$::buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$::buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set old_outputs {}
for {set index 0} {$index < 9} {incr index} {
  set units_in_chain [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$index"]
  }
  port_buffer $scan_in [$scan_in getNet] $previous

  set length 0
  foreach item $units_in_chain {
    foreach flop [lindex $item 2] {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_$length"]
        [$flop findITerm QN] connect $previous
      }
      incr length
    }
  }

  lappend old_outputs [$scan_out getNet]
  $scan_out disconnect
  set output [odb::dbNet_create $block "scan_chain_${index}_out"]
  $scan_out connect $output
  port_buffer $scan_out $previous $output
  utl::report [format "Chain %d: %5d flops, last %s" $index $length [[lindex [lindex [lindex $units_in_chain end] 2] end] getName]]
}

# The scan outputs were tied low. Ties and nets left without a load go.
foreach net [lsort -unique $old_outputs] {
  if {[llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

global_connect

save_stage 3_2_scan_chains
