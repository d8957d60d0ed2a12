# ============================================================================
# global_route.tcl : repair after global routing, with delay cells for hold
# ============================================================================
# Sourced after global routing (POST_GLOBAL_ROUTE_TCL), with the flow's own
# repair switched off (SKIP_INCREMENTAL_REPAIR). It is the flow's repair in
# the same order, except that hold is repaired with the delay cells
# HB1xp67 to HB4xp67 allowed, as after the tree (clock_schedule.tcl). On
# global-route parasitics the trial top showed 1,857 hold endpoints down to
# -86 ps, and the stock repair with BUFx2-sized buffers had not finished
# after 35 minutes (trial placement of run 08).

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
if {[catch {repair_timing_helper -setup} message]} {
  utl::warn FLW 967 "Setup repair stopped: $message"
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 967 "Hold repair stopped: $message"
}
set_dont_use $::env(DONT_USE_CELLS)

# Root edits
# The repair buffers the reset synchronizer outputs and scan_clk as data,
# and both edits undo what it did at the root (eco_root.tcl,
# eco_scan_clock.tcl). Made on the routed top of run 09 by the ECO stage,
# they cost a detailed route of their own there.
global_route -start_incremental
set ::eco_touched_nets {}
source flow/msl_top/eco_root.tcl
source flow/msl_top/eco_scan_clock.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
