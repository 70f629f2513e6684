# =====================================================================
# cts.tcl    Root gates at the centre and the clock tree
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 3_3_place.odb corners

# The tree builder sizes the tree for M5, the layer of its trunks.
set_wire_rc -clock -layer M5

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set vt      $::env(PRIMARY_VT_TAG)

# ---------------------------------------------------------------------
# Root clock gates at the centre
# ---------------------------------------------------------------------

# The five unit gates are the first level of the tree, so that each one
# stops a whole unit's subtree. They stand in a row at the core's centre,
# where the trunk from the clk pin ends.
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gate_pitch [dbu 2.16]
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match u_clocks.u_gate_*.u_icg [$inst getName]]} {
    lappend root_gates $inst
  }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
if {[llength $root_gates] != 5} {
  error "Expected five root clock gates, found [llength $root_gates]"
}
# Clock gates in the flops' flavour and sized for their trees. As
# synthesized (ICGx1 in RVT) the root gates put out 95 ps of slew into
# their subtrees at SS, and each took 62 ps; on route-6's placement the
# sizes below took the register mean from 517 to 453 ps.
set root_gate_master  [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
set group_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_$vt]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {$inst in $root_gates} {
    $inst swapMaster $root_gate_master
  } else {
    $inst swapMaster $group_gate_master
  }
}

set x [expr {$centre_x - 2 * $gate_pitch}]
foreach gate $root_gates {
  $gate setLocation $x $centre_y
  $gate setPlacementStatus PLACED
  set x [expr {$x + $gate_pitch}]
}
detailed_placement

# ---------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------

# The tree builder would give the macros a tree of their own. Their clock
# pins are taken off here, and the next stage joins them to their unit's
# register tree. Each macro keeps its clock net's name as a property.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    odb::dbStringProperty_create $inst clock_net [[$pin getNet] getName]
    $pin disconnect
  }
}

# ---------------------------------------------------------------------
# Trunk and port branch head
# ---------------------------------------------------------------------

# Specification 12.3: a buffer at the clk pin drives one wire to the
# centre, where one buffer drives the root level, the five unit gates and
# the port branch's head. Every other sink of clk (ungated registers, the
# solver capture gate and synthesis's ungated gates) moves behind the
# head. The head is a buffer: OpenSTA passes no rising edge through a
# clock gate whose enable is held at 1, which would leave the branch
# untimed in the flow.
set clk_net [$block findNet clk]
set bterm   [lindex [$clk_net getBTerms] 0]
lassign [$bterm getFirstPinLocation] found pin_x pin_y
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
set root_master  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
set head_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]

proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}
proc clock_buffer {block master name in out x y} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set sinks [$clk_net getITerms]
set trunk_net [clock_net $block clk_trunk]
set root_net  [clock_net $block clk_root]
set port_net  [clock_net $block clk_port]
foreach iterm $sinks {
  if {[$iterm getInst] in $root_gates} {
    $iterm connect $root_net
  } else {
    $iterm connect $port_net
  }
}
set core_top [$core yMax]
clock_buffer $block $trunk_master clk_trunk_pin $clk_net $trunk_net \
    [expr {$pin_x - [dbu 1.0]}] [expr {$core_top - [dbu 2.16]}]
clock_buffer $block $root_master clk_trunk_root $trunk_net $root_net \
    [expr {$centre_x - [dbu 1.0]}] [expr {$centre_y + $gate_pitch}]
clock_buffer $block $head_master clk_port_head $root_net $port_net \
    [expr {$centre_x + 3 * $gate_pitch}] $centre_y
detailed_placement

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# Without dummy loads: route-3 had 1,081, which drew 0.94 mW at full load
# and 0.18 mW idle. The leaf balance of the next stage evens the leaves.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_$vt \
    -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] \
    -sink_clustering_enable \
    -repair_clock_nets \
    -dont_use_dummy_load

# The tree builder gives clk_root a tree of its own (a root buffer and a
# level of H-tree buffers, about 38 ps at SS), although its six sinks
# stand within 10 um of the trunk's buffer. Its tree buffers are taken
# out; its delay buffers, which balance the branches, stay.
proc bypass_buffer {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
set tree_buffers {}
set root_level [concat $root_gates [$block findInst clk_port_head]]
set nets [list $root_net]
set bypassed 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst in $root_level} continue
      if {![[$inst getMaster] isCoreAutoPlaceable] || [$inst findITerm Y] eq "NULL"} {
        error "Unexpected cell [$inst getName] on clk_root's tree"
      }
      lappend next [[$inst findITerm Y] getNet]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend tree_buffers $inst
      }
    }
  }
  set nets $next
}
foreach inst $tree_buffers {
  bypass_buffer $inst
  incr bypassed
}
utl::report "clk_root: $bypassed tree buffers taken out"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
global_connect
save_stage 4_1_cts
