# =====================================================================
# common.tcl    Loading and saving of the flow's own stages
# =====================================================================

# From the clock tree on, the stages time the slow and the fast corner
# together. The SRAM macros have one typical view, read into both.
#
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose once, as they are read. Parasitics are
# therefore in place before them: a placement estimate, or a SPEF read
# into both corners. Read without wires, route-6's ECO chose a register
# 19 ps off the mean, and every port path read 26 ps worse than sign-off.
proc load_stage {odb {corners single} {parasitics ""}} {
  source $::env(PLATFORM_TCL)
  if {$corners eq "single"} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  } else {
    define_corners slow fast
    foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner fast $lib
    }
  }
  read_db $::env(RESULTS_DIR)/$odb

  source $::env(PLATFORM_DIR)/setRC.tcl
  # M8 and M9 carry only the supply mesh. The platform gives them no
  # resistance, which stops the grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock wires are estimated with M6 RC. Against route-4's extracted
  # wires, M5 RC put every register's clock 36 ps late at SS and the port
  # registers 9 ps early against the rest (6.5 ps SD per register); M6 RC
  # gave 4.8 ps SD and no offset between the two.
  if {$corners ne "single"} {
    set_wire_rc -clock -layer M6
  }

  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics ne ""} {
    read_spef -corner slow $parasitics
    read_spef -corner fast $parasitics
  }
  read_constraints $::env(FUNC_SDC)

  set_dont_use $::env(DONT_USE_CELLS)
}

# A name that matches nothing is only a warning in the timer, so any
# warning while the constraints are read stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $messages found]} {
    error "$sdc: $found"
  }
}

# Scan shift, in which every flop takes SI. The case analysis goes on the
# flops' scan enables rather than on scan_en: a root clock gate whose SE
# is held at 1 passes no rising edge in the timer, which left 11,596 of
# the 12,223 scan inputs untimed on route-5's tree repair.
proc scan_shift {on} {
  set flop_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SE"]
  if {$on} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 $flop_enables
  } else {
    unset_case_analysis $flop_enables
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
}

# Hold repair with the kit's delay cells as well as its buffers. The
# platform bars every *xp* cell, the HBnxp67 delay cells among them. On
# route-7 the repair strung 9,092 BUFx2 cells (about 17 ps each at FF),
# which drew 2.12 mW at full load and 1.48 mW at quarter rate; an HB4xp67
# gives twice that delay for half of a BUFx2's internal energy. They are
# freed for the hold repair alone, so that no setup repair picks them.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Fill, tap and spacer masters, which the netlist leaves out
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# The next flavour of a cell, faster (R to L to SL) or slower (SL to L
# to R), or NULL where there is none
proc next_flavour {inst direction} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return "NULL"
  }
  set steps [dict get {faster {R L L SL} slower {SL L L R}} $direction]
  if {![dict exists $steps $flavour]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster $stem[dict get $steps $flavour]]
}

proc swap_faster {inst} {
  set master [next_flavour $inst faster]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}
