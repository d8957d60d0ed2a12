# ============================================================================
# scan_enable.tcl : buffer tree for the scan enable after placement
# ============================================================================

# The constraints hold scan_en at 0 by case analysis, so the placement's
# repair leaves the net alone. Released here, its thousands of scan flop
# and clock gate pins get a buffer tree before the clock tree is built.
set cells_before [sta::network_leaf_instance_count]
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 941 "Scan enable repair added [expr {[sta::network_leaf_instance_count] - $cells_before}] cells."
