# ============================================================================
# route_rest.tcl : the rest of a detailed route begun by route_part.tcl
# ============================================================================
# Reads 5_2_route_part.odb, whose wires the router's first iterations
# (0 to ROUTE_PART_ITERATIONS) left, and runs the router's later
# iterations on it one by one (the router's single-step mode), up to
# DETAILED_ROUTE_END_ITERATION. A router called anew on a routed database
# starts its schedule again, and runs its first three iterations in its
# incremental mode, each a pass over the whole die that keeps the wires.
# Here one such pass finds the markers, since the steps that follow work
# only where markers are; the rows after it are those of the router's
# schedule for the iterations that the first part did not run (FlexDR
# strategy: clip size, offset, maze iterations, costs in units of the
# route-shape cost 8 and the marker cost 32, decay, rip-up mode 0 for
# markers only). The single-step mode has no stubborn-tile or guide-tile
# passes, so markers that stay are left to POST_DETAIL_ROUTE_TCL, as in a
# route in one call. Writes 5_2_route.odb as the flow's own step does.

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_part.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 970 "[ord::get_db_block] has no global route guides."
}
erase_non_stage_variables route
set_propagated_clock [all_clocks]

set S 8
set M 32
# iteration: clip size, offset, maze iterations, DRC cost, marker cost,
# fixed-shape cost, marker decay, rip-up mode, follow guides
set schedule [dict create \
   3 [list 7  0 8 $S       $M [expr {2 * $S}] 0.95 0 0] \
   4 [list 7 -1 8 $S       $M [expr {2 * $S}] 0.95 0 0] \
   5 [list 7 -2 8 $S       $M [expr {2 * $S}] 0.95 0 0] \
   6 [list 7 -3 8 $S       $M [expr {2 * $S}] 0.95 0 0] \
   7 [list 7 -4 8 $S       $M [expr {2 * $S}] 0.95 0 0] \
   8 [list 7 -5 8 $S       $M [expr {2 * $S}] 0.95 0 0] \
   9 [list 7 -6 8 $S       $M [expr {2 * $S}] 0.95 0 0] \
  10 [list 7  0 8 [expr {2 * $S}] $M [expr {3 * $S}] 0.95 0 0] \
  11 [list 7 -1 8 [expr {2 * $S}] $M [expr {3 * $S}] 0.95 0 0] \
  12 [list 7 -2 8 [expr {2 * $S}] $M [expr {3 * $S}] 0.95 0 0]]
set first [expr {$::env(ROUTE_PART_ITERATIONS) + 1}]
set last  $::env(DETAILED_ROUTE_END_ITERATION)
if {![dict exists $schedule $first] || ![dict exists $schedule $last] || $last < $first} {
  utl::error FLW 971 "No schedule rows for iterations $first to $last."
}

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -single_step_dr

# The whole-die pass that keeps the wires and finds their markers (the
# schedule's row 0, in the incremental rip-up mode 3)
set start [clock seconds]
drt::step_dr 7 0 3 $S 0 $S 0.95 3 1
utl::info FLW 972 "Incremental pass: [drt::detailed_route_num_drvs] markers, [expr {[clock seconds] - $start}] s."
for {set iteration $first} {$iteration <= $last} {incr iteration} {
  if {[drt::detailed_route_num_drvs] == 0} {
    break
  }
  set start [clock seconds]
  drt::step_dr {*}[dict get $schedule $iteration]
  utl::info FLW 973 "Iteration $iteration: [drt::detailed_route_num_drvs] markers, [expr {[clock seconds] - $start}] s."
}
drt::step_end
utl::info FLW 974 "Router ended with [drt::detailed_route_num_drvs] markers."

source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 975 "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
