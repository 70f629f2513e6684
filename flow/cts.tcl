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

set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
global_connect
save_stage 4_1_cts
