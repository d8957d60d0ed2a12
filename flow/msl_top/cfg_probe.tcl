# ============================================================================
# cfg_probe.tcl : core and cfg register means, slow corner alone
# ============================================================================

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts [format "PROBE %.3f %.3f" [mean_clock_arrival core_clk] [mean_clock_arrival cfg_clk]]
