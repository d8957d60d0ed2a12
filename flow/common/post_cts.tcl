# ============================================================================
# post_cts.tcl : constraints again on the built tree, then timing repair
# ============================================================================
# Port budgets count from the mean arrival of the registers, which is known
# only once the tree is built, so the constraints are read again here. The
# flow has dropped SDC_FILE by this stage, so the level names the file as
# CONSTRAINTS.

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
estimate_parasitics -placement

source flow/common/port_hold.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
