# =====================================================================
# pdn.tcl    Power grid from the M1 rails to the M9 bump mesh
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------

# The M9 straps become the block's supply pins, under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. M4 is cut at the SRAMs, which obstruct M1 to M4. At a 10.8 um
# pitch on M3, M4 and M6 the drop was 5.0% at workload power, two thirds
# of it in M1 to M4 and their vias, so those straps stand at half that
# pitch and M5 at a quarter.
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M4 -width 0.120 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 5.4

# Bump mesh. Each strap pair repeats every 8 um, so a 16 um pad covers
# two straps of its own net wherever it lands.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays fail the kit's GDS wire check, so they are spaced too.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------

# The SRAM supplies are horizontal M4 stripes across each macro. Denser
# M5 straps over the macro pick them up and join the core grid above.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {fakeram_256x128 fakeram7_64x256} -orient {R0 MY} \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

# Every instance supply pin must sit on its net, and each net must be
# whole from the M9 pins down to the rails and the SRAM pins.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn
