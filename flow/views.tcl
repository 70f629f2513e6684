# =====================================================================
# views.tcl    Abstract and timing model of the final block
# =====================================================================

# One corner a session: with several loaded, the fast model would take
# the slow corner's clock-to-output.
source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

source $::env(PLATFORM_TCL)
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model's arcs start at the pins. The driving cell of the SDC would
# add its own delay to every arc, clock pins included.
set_input_transition 0 [all_inputs]

write_timing_model -library_name hfe_$corner $views/hfe_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/hfe.lef
}
