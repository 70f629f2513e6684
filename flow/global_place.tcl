# =====================================================================
# global_place.tcl    Port buffers and timing-driven global placement
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_5_scan.odb

# The resizer leaves nets under case analysis alone, so the scan ports
# are freed while the ports are buffered and the placement repairs nets.
# The scan enable reaches every flop and clock gate.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Synthesis buffers go, so that the resizer buffers the placed nets anew.
remove_buffers

# A buffer next to every switching port isolates the outside load.
buffer_ports

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

global_connect

save_stage 3_1_global_place
