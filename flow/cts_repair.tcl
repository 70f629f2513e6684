# =====================================================================
# cts_repair.tcl    Timing repair with the built clock tree
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
load_stage 4_2_clock_taps.odb corners placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_tree $reports/4_3_clock_tree_built.rpt

# ---------------------------------------------------------------------
# Useful skew at the input ports
# ---------------------------------------------------------------------

# Registers that capture a port input within 20 ps of missing setup are
# clocked later, since the placement estimate reads those paths short:
# route-6's request field path had +15.5 ps here and -21.1 ps at
# sign-off. They are clocked later
# by up to 25 ps after the register mean at either corner. The port
# registers may sit 45.45 ps (5% of the period) from the mean, and the
# rest covers the estimate's error against the extracted clock (4.8 ps
# SD per register on route-4). Each leaf net's registers that need it
# get one buffer of their own at their centre, of the candidate size that
# takes them latest within the bound, or none if no size keeps them in.
# A register keeps its clock unless the paths that it starts have 1.2
# times the bound: the added buffer is derated late at 5%, and the
# estimate's error applies to those paths too. One that also starts an
# output port's path usually keeps it.
set block       [ord::get_db_block]
set vt          $::env(PRIMARY_VT_TAG)
set skew_bound  25.0
set skew_sizes  {BUFx2 BUFx3 BUFx4 BUFx6f}

lassign [::clock_arrival::measure clk] clock_name latencies skew_means
set inputs [get_ports -filter "direction == input" {net_* sol_*}]
set captures {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max 20.0] {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm ne "NULL" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    lappend captures [$iterm getInst]
  }
}
set skew_groups [dict create]
foreach inst [lsort -unique $captures] {
  set launched [find_timing_paths -from [sta::find_pin "[$inst getName]/CLK"] -path_delay max]
  if {[llength $launched] && [sta::time_sta_ui [[lindex $launched 0] slack]] < 1.2 * $skew_bound} continue
  set clock_iterm [$inst findITerm CLK]
  dict lappend skew_groups [[$clock_iterm getNet] getName] $clock_iterm
}

# Latest offset from the register mean over both corners, in ps
proc skew_offset {clock_iterms means} {
  set worst -1e9
  foreach clock_iterm $clock_iterms {
    set pin [sta::find_pin "[[$clock_iterm getInst] getName]/CLK"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $times clk] {
      set worst [expr {max($worst, [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]])}]
    }
  }
  return $worst
}

set skew_buffers {}
set index 0
dict for {leaf_name clock_iterms} $skew_groups {
  set leaf_net [$block findNet $leaf_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $skew_sizes 0]_ASAP7_75t_$vt] useful_skew_$index]
  set net [odb::dbNet_create $block useful_skew_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach clock_iterm $clock_iterms {
    $clock_iterm connect $net
    lassign [[$clock_iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $clock_iterms]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  lappend skew_buffers [dict create buffer $buffer net $net leaf $leaf_net iterms $clock_iterms \
                            best "" offset -1e9]
  incr index
}

# Every buffer takes each size in turn, so one estimate serves all.
foreach size $skew_sizes {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
  foreach entry $skew_buffers {
    [dict get $entry buffer] swapMaster $master
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set updated {}
  foreach entry $skew_buffers {
    set offset [skew_offset [dict get $entry iterms] $skew_means]
    if {$offset <= $skew_bound && $offset > [dict get $entry offset]} {
      dict set entry best $master
      dict set entry offset $offset
    }
    lappend updated $entry
  }
  set skew_buffers $updated
}

set kept 0
foreach entry $skew_buffers {
  set buffer [dict get $entry buffer]
  if {[dict get $entry best] ne ""} {
    $buffer swapMaster [dict get $entry best]
    incr kept
    continue
  }
  foreach clock_iterm [dict get $entry iterms] {
    $clock_iterm connect [dict get $entry leaf]
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy [dict get $entry net]
}
estimate_parasitics -placement
utl::report "Useful skew: $kept of [llength $skew_buffers] input register groups clocked later"

# ---------------------------------------------------------------------
# Scan chain order
# ---------------------------------------------------------------------

# Now that every leaf net stands, ahead of hold repair (scan_order.tcl)
source [file join [file dirname [info script]] scan_order.tcl]
scan_order::order_chains
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

# Hold is repaired to a margin of 8 ps. With 15 ps (route-12), 2,197 of
# the 3,606 hold cells served no path that would miss hold without them;
# trial hold-2 halved the count at the tree repair and at global routing
# with 8 ps, and the routed and extracted block then had 4 hold misses
# (worst -4.9 ps) for the ECO, against 1 with 15 ps.
repair_timing -setup -repair_tns 100
repair_hold 8

# The chains' hold is repaired in scan shift. Hold does not depend on
# the period.
scan_shift 1
repair_hold 8
scan_shift 0

# Without buffer removal, which would take out the hold buffers just placed
repair_timing -setup -repair_tns 100 -skip_buffer_removal

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

report_clock_tree $reports/4_3_clock_tree.rpt
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/4_3_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_3_electrical.rpt

save_stage 4_3_cts_repair
