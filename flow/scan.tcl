# =====================================================================
# scan.tcl    Swap of the flops for mux-D scan flops
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_4_pdn.odb

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------

# Every DFFHQNxN becomes SDFHxN of the same Vt. The reset synchronizers
# are DFFASRHQN cells and stay out of the chains. The masters differ in
# their pins, which swapMaster refuses, so each flop is made again under
# its own name. SE goes to scan_en now, and SI stays open until the
# chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "No scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
utl::report "Swapped $swapped flops for scan flops"

set left {}
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "[llength $left] flops have no scan twin, such as [lindex $left 0]"
}

# ---------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------

# Synthesis tied the test enable of its clock gates low. Shift must open
# every gate, so SE joins scan_en as on the root gates.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_en} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    error "[$inst getName]/SE is on [$net getName], neither scan_en nor a tie"
  }
  $enable disconnect
  $enable connect $scan_en
  incr moved
}
utl::report "Moved $moved clock-gate test enables to scan_en"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    utl::report "Removing unused tie cell [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

global_connect

save_stage 2_5_scan
