# ============================================================================
# route_after.tcl : the steps after the detailed router, on its database
# ============================================================================
# Reads 5_2_route_drt.odb, which route_router.tcl wrote when the router
# ended, and takes the steps of the flow's detail_route.tcl after the
# router, in its order: antenna repair (each repair followed by the router
# again, up to MAX_REPAIR_ANTENNAS_ITER_DRT rounds), POST_DETAIL_ROUTE_TCL
# (the marker-net reroute, route_markers.tcl), the antenna report, the
# check for unrouted nets, and 5_2_route.odb.

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

set all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5]

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set repair_antennas_iters 1
  if {[repair_antennas]} {
    detailed_route {*}$all_args
  }
  while {[check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$all_args
    incr repair_antennas_iters
  }
} else {
  utl::metric_int "antenna_diodes_count" -1
}

source_step_tcl POST DETAIL_ROUTE

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  utl::error FLW 812 "Design has unrouted nets."
}

report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
