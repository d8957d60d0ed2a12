# ============================================================================
# write_views.tcl : abstract and one-corner timing view of a block
# ============================================================================
# One corner a session: with several corners loaded, each view gets the
# slow clock-to-output, which hides hold misses at the top. The constraints
# are read with TIMING_VIEWS set, so that no port driver is counted into the
# arcs.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model counts from the block's clock pins.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
