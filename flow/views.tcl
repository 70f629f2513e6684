# =====================================================================
# views.tcl    Abstract and timing model of the final block
# =====================================================================

# One corner a session: with several loaded, the fast model would take
# the slow corner's clock-to-output.
source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)

source $::env(PLATFORM_TCL)
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/hfe_$corner.spef

# The integration constraints without set_driving_cell, as written by
# views_sdc.tcl. They propagate both clocks, so every clock arc carries
# the insertion delay of the tree.
read_constraints $::env(OBJECTS_DIR)/views_model.sdc

set lib $views/hfe_$corner.lib
write_timing_model -library_name hfe_$corner -cell_name hfe $lib

# ---------------------------------------------------------------------
# Supply pins of the model
# ---------------------------------------------------------------------

# write_timing_model gives VDD and VSS as signal inputs, which the top
# would take for ports to drive. They become pg_pins at the corner's
# voltage.
set file [open $lib]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set maps ""
foreach net [[ord::get_db_block] getNets] {
  switch [$net getSigType] {
    POWER   { set type primary_power; set level $voltage }
    GROUND  { set type primary_ground; set level 0.0 }
    default { continue }
  }
  set name [$net getName]
  set pin "\n    pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \\S+;\\s*\\}"
  set pg_pin "\n    pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : $type;\n    }"
  if {[regsub $pin $text $pg_pin text] != 1} {
    error "$lib: no signal pin $name to make a pg_pin"
  }
  append maps "\n  voltage_map ($name, $level);"
}
if {[regsub {\n  voltage_unit[^\n]*} $text "&$maps" text] != 1} {
  error "$lib: no voltage_unit"
}
set file [open $lib w]
puts -nonewline $file $text
close $file

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/hfe.lef
}
