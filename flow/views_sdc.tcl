# =====================================================================
# views_sdc.tcl    Integration constraints written from the final block
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
set views $::env(VIEWS_DIR)

# ---------------------------------------------------------------------
# Corners and parasitics
# ---------------------------------------------------------------------

source $::env(PLATFORM_TCL)
define_corners SS TT FF
foreach {corner list} {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} {
  foreach lib [concat $::env($list) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {SS TT FF} {
  read_spef -corner $corner $views/hfe_$corner.spef
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# The port budgets take the register nearest the mean clock arrival at
# all three corners as their reference pin. That needs the parasitics,
# so the constraints are read after them.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

set sdc $views/hfe.sdc
write_sdc -no_timestamp $sdc

# ---------------------------------------------------------------------
# Stand-alone check
# ---------------------------------------------------------------------

set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\M.*$} $text found]} {
  error "$sdc sources a file: $found"
}
if {[regexp -line {^.*[\s\{\"\[]/[A-Za-z].*$} $text found]} {
  error "$sdc names a path: $found"
}

# ---------------------------------------------------------------------
# Constraints of the timing models
# ---------------------------------------------------------------------

# The models are written without port drivers. write_timing_model counts
# a driving cell into every arc, clock pins included, and the top adds
# its own.
set commands {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\"} continue
  if {[lindex [split [string trimleft $command]] 0] ne "set_driving_cell"} {
    append commands $command
  }
  set command ""
}
set file [open $::env(OBJECTS_DIR)/views_model.sdc w]
puts -nonewline $file $commands
close $file
