# ============================================================================
# route_router.tcl : the detailed router alone, as a stage of its own
# ============================================================================
# Routes the global route's database with the flow's own call of the
# router (the arguments of the flow's detail_route.tcl, up to iteration
# DETAILED_ROUTE_END_ITERATION) and writes 5_2_route_drt.odb as soon as
# the router ends. route_after.tcl then takes the steps that the flow's
# detail_route.tcl takes after the router, in a session of its own, so that
# a build that stops in them starts again from this database.

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 809 "[ord::get_db_block] has no global route guides."
}
erase_non_stage_variables route
set_propagated_clock [all_clocks]

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5

orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
