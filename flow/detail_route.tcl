# =====================================================================
# detail_route.tcl    Detailed routing of the globally routed block
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 5_1_global_route.odb corners placement
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)

if {![grt::have_routes]} {
  error "5_1_global_route.odb holds no global routes"
}

# Detailed routing is most of the run, so it takes 12 threads while no
# other stage runs. The count is fixed, so that the result repeats.
set_thread_count 12
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# The kit has no antenna rules, so check_antennas only confirms that.
check_antennas -report_file $reports/5_2_antennas.rpt

if {![design_is_routed]} {
  error "Unrouted nets remain"
}

save_stage 5_2_route
