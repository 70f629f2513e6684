# =====================================================================
# clock_taps.tcl    Leaf balance, SRAM and reset synchronizer clock taps
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_stage 4_1_cts.odb corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set vt      $::env(PRIMARY_VT_TAG)

# ---------------------------------------------------------------------
# Registers on long clock wires
# ---------------------------------------------------------------------

# A register whose clock pin sees more than 45 ps of slew at SS gets a
# BUFx4 of its own beside it, ahead of the balance that then places its
# arrival. On route-3 these were the grid's enable and read-done flops,
# which hang on an upper level of the grid's tree near their SRAMs (79 ps
# at TT against the limit of 60). The bound sits under the limit because
# route-6's extracted slew at TT came out 25% over this estimate at SS on
# two leaf nets of accumulator bank 7 (64.8 ps against 51.7).
set slew_limit  45.0
set slew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
set slow_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_limit} {
    lappend slow_pins $pin
  }
}
set count 0
foreach pin $slow_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $slew_master clock_slew_$count]
  set net [odb::dbNet_create $block clock_slew_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
utl::report "Clock slew: $count registers over $slew_limit ps given a buffer of their own"
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Leaf balance
# ---------------------------------------------------------------------

# Ahead of the taps, which are chosen by the arrivals that it sets
source [file join [file dirname [info script]] clock_balance.tcl]
lassign [leaf_balance 8 $reports/4_2_clock_balance.rpt] removed added
utl::report "Leaf balance: $removed delay buffers removed, $added buffers added"
estimate_parasitics -placement

# Each macro is clocked from a net of its own unit's tree, through a buffer
# of its own beside that net's driver. The specification holds the clock
# pin's lead on the mean of the registers that drive the macro's inputs
# to 60 to 100 ps at SS. The lead gives the macro's inputs their hold
# margin and its read path the time. It is cell delay and about halves at
# FF, where it is only reported and sign-off's checks at the macro pins
# decide. On route-9 the extracted lead came out 4 to 40 ps over this
# stage's placement estimate, and a lead over the bound is trimmed in the
# ECO by the tap buffer's size and flavour, down by up to about 50 ps but
# up by only about 5. The drift follows the tap: taps on a leaf net, whose
# registers share the path above it, came out 3 to 10 ps over the
# estimate; taps on an upper net or on the port branch's delay chain,
# which reach the macro over a longer wire of their own, 0.19 to 0.43 ps
# a micrometre of tap wire over it (0.3 on average, 10 to 41 ps). Each
# candidate's estimate is therefore corrected by 5 ps on a leaf net and by
# 0.3 ps/um elsewhere, and the corrected lead is aimed at 70 to 110 ps,
# from up to 16 candidates within 200 um. Route-9's 10 candidates within
# 150 um, judged uncorrected, left u_grid.g0 at 48 ps on the estimate and
# 51.7 ps extracted.
set lead_low  70.0
set lead_high 110.0
set leaf_drift 5.0
set wire_drift 0.3
set reach_um  200.0
set trials    16
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]

# Nets of a clock subtree below a net, through buffers and inverters only
proc tree_nets {net} {
  set found [list $net]
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|CKINV|INV)} $master]} continue
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL" && $next ni $found} {
        lappend found $next
        lappend waiting $next
      }
    }
  }
  return $found
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late arrival at a pin at one corner
proc late_arrival {pin corner} {
  set arrival [clock_pin_arrival $pin]
  if {![dict exists $arrival $corner max]} {
    return ""
  }
  return [dict get $arrival $corner max]
}

proc distance_um {iterm_a iterm_b} {
  set a [$iterm_a getBBox]
  set b [$iterm_b getBBox]
  return [um [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]]
}

# Registers behind each macro's inputs, and its candidate taps ranked by
# the lead that their driver gives
set macros {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  set root_name [[odb::dbStringProperty_find $macro clock_net] getValue]
  set clock_iterm [$macro findITerm clk]

  set data_pins {}
  foreach pin [get_pins -filter "direction == input" "$name/*"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend data_pins $pin
    }
  }
  set register_pins [register_clock_pins [get_fanin -to $data_pins -startpoints_only -only_cells -flat]]
  if {![llength $register_pins]} {
    error "$name: no clocked register drives its inputs"
  }
  set register_mean [dict create]
  foreach corner {slow fast} {
    dict set register_mean $corner [mean [late_arrivals $register_pins $corner]]
  }

  set ranked {}
  foreach net [tree_nets [$block findNet $root_name]] {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set distance [distance_um $driver $clock_iterm]
    if {$distance > $reach_um} continue
    set arrival [late_arrival [sta_pin $driver] slow]
    if {$arrival eq ""} continue
    # A leaf net drives clock pins of registers or clock gates.
    set drift [expr {$wire_drift * $distance}]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(DFF|SDF|ICG|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
        set drift $leaf_drift
        break
      }
    }
    set lead [expr {[dict get $register_mean slow] - $arrival - 20.0 - 0.3 * $distance + $drift}]
    lappend ranked [list [expr {abs($lead - $lead_high)}] $net $distance $drift]
  }
  if {![llength $ranked]} {
    error "$name: no net of the $root_name tree within $reach_um um of its clock pin"
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]]

  # Own buffer, joined to each candidate in turn below
  set buffer [odb::dbInst_create $block $tap_master "${name}_clock_tap"]
  set tap_net [odb::dbNet_create $block "${name}_clock"]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $clock_iterm connect $tap_net
  dict set macros $name [dict create buffer $buffer ranked $ranked means $register_mean score -1e9]
}

# Every macro tries its n-th candidate in round n, so that one parasitic
# estimate serves all of them.
proc join_tap {buffer net} {
  [$buffer findITerm A] connect $net
  lassign [[[driver_iterm $net] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set candidate_report [open $reports/4_2_clock_tap_candidates.rpt w]
puts $candidate_report [format "%-22s %-34s %6s %9s %9s %9s %6s" macro tap_net um slow_lead corrected fast_lead round]
for {set round 0} {$round < $trials} {incr round} {
  dict for {name entry} $macros {
    set candidate [lindex [dict get $entry ranked] $round]
    if {$candidate ne ""} {
      join_tap [dict get $entry buffer] [lindex $candidate 1]
    }
  }
  estimate_parasitics -placement
  dict for {name entry} $macros {
    set candidate [lindex [dict get $entry ranked] $round]
    if {$candidate eq ""} continue
    set leads {}
    set score 1e9
    foreach corner {slow fast} {
      lappend leads [expr {[dict get $entry means $corner] - [late_arrival [sta::find_pin "$name/clk"] $corner]}]
    }
    set lead  [expr {[lindex $leads 0] + [lindex $candidate 3]}]
    # The corrected lead is judged. A lead over the window costs half as
    # much as one under it, since the ECO can take a lead down by up to
    # about 50 ps by the tap buffer's size and flavour, but up by only
    # about 5.
    if {$lead > $lead_high} {
      set score [expr {($lead_high - $lead) / 2.0}]
    } else {
      set score [expr {min($lead - $lead_low, $lead_high - $lead)}]
    }
    puts $candidate_report [format "%-22s %-34s %6.1f %9.1f %9.1f %9.1f %6d" $name [[lindex $candidate 1] getName] \
        [lindex $candidate 2] [lindex $leads 0] $lead [lindex $leads 1] $round]
    if {$score > [dict get $entry score]} {
      dict set macros $name score $score
      dict set macros $name best [concat [lrange $candidate 1 2] $leads $lead]
    }
  }
}

close $candidate_report
set tap_report [open $reports/4_2_clock_taps.rpt w]
puts $tap_report [format "%-22s %-34s %6s %9s %9s %9s %9s %9s" macro tap_net um slow_regs slow_lead corrected fast_regs fast_lead]
dict for {name entry} $macros {
  lassign [dict get $entry best] net distance slow_lead fast_lead corrected
  join_tap [dict get $entry buffer] $net
  puts $tap_report [format "%-22s %-34s %6.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name [$net getName] $distance \
      [dict get $entry means slow] $slow_lead $corrected [dict get $entry means fast] $fast_lead]
}

# ---------------------------------------------------------------------
# Reset synchronizer launched early
# ---------------------------------------------------------------------

# The core reset leaves its synchronizer through about twenty levels of
# logic into the pipeline registers and the unit clock gates, whose clock
# pins lead the registers by the depth of the tree below them. The second
# stage is therefore clocked from the ungated branch's delay chain, ahead
# of the register mean. Its first stage keeps its leaf, so the pair still
# resolves over a full cycle and more. The lead is kept to 150 ps, since
# the short reset paths need hold buffers for all of it.
set sync_lead 150.0
set sync_reach_um 60.0
set sync [$block findInst u_clocks.u_sync_core.u_stage2]
set sync_iterm [$sync findITerm CLK]
set sync_pin [sta::find_pin u_clocks.u_sync_core.u_stage2/CLK]
set register_mean [mean [late_arrivals [all_registers -clock clk -edge_triggered -clock_pins] slow]]
set ranked {}
foreach net [tree_nets [$block findNet clk]] {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [distance_um $driver $sync_iterm] > $sync_reach_um} continue
  set arrival [late_arrival [sta_pin $driver] slow]
  if {$arrival eq ""} continue
  lappend ranked [list [expr {abs($register_mean - $arrival - $sync_lead)}] $net]
}
if {![llength $ranked]} {
  error "No net of the clk tree within $sync_reach_um um of the core reset synchronizer"
}
set sync_buffer [odb::dbInst_create $block $tap_master u_clocks.u_sync_core_clock_tap]
set sync_net [odb::dbNet_create $block u_clocks.u_sync_core_clock]
$sync_net setSigType CLOCK
[$sync_buffer findITerm Y] connect $sync_net
$sync_iterm connect $sync_net

# The nearest candidates are measured with the buffer in place.
set best_error 1e9
foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
  set net [lindex $candidate 1]
  join_tap $sync_buffer $net
  estimate_parasitics -placement
  set lead [expr {$register_mean - [late_arrival $sync_pin slow]}]
  if {abs($lead - $sync_lead) < $best_error} {
    set best_error [expr {abs($lead - $sync_lead)}]
    set best [list $net $lead]
  }
}
lassign $best net lead
join_tap $sync_buffer $net
puts $tap_report [format "%-22s %-34s %6s %9.1f %9.1f" u_clocks.u_sync_core [$net getName] "" $register_mean $lead]

close $tap_report
detailed_placement
global_connect

save_stage 4_2_clock_taps
