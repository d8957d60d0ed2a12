# ============================================================================
# route_part.tcl : the first part of a detailed route in two sessions
# ============================================================================
# Routes the global route's database up to iteration ROUTE_PART_ITERATIONS
# of the router's schedule and writes 5_2_route_part.odb, from which
# route_rest.tcl runs the later iterations. Each part is a make stage of
# its own, so a build that stops in the second starts again from this
# part's database.

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 961 "[ord::get_db_block] has no global route guides."
}
erase_non_stage_variables route
set_propagated_clock [all_clocks]

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(ROUTE_PART_ITERATIONS) \
  -verbose 1 -drc_report_iter_step 5

orfs_write_db $::env(RESULTS_DIR)/5_2_route_part.odb
