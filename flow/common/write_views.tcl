# ============================================================================
# write_views.tcl : abstract and one-corner timing view of a block
# ============================================================================
# One corner a session: with several corners loaded, each view gets the
# slow clock-to-output, which hides hold misses at the top. The constraints
# are read with TIMING_VIEWS set, so that no port driver is counted into the
# arcs.

source $::env(SCRIPTS_DIR)/util.tcl

# ----------------------------------------------------------------------------
# Routed block and its parasitics
# ----------------------------------------------------------------------------
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The model counts from the block's clock pins, so each arc holds the
# block's own insertion delay.
set_clock_latency -source 0 [all_clocks]

# The top schedules each clock pin early by the block's own insertion.
file mkdir $::env(VIEW_DIR)
set insertion [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
foreach clock [all_clocks] {
  puts $insertion [format "%s %.1f" [get_full_name $clock] [mean_clock_arrival $clock]]
}
close $insertion

# The top has no lane registers, so its lane budgets count from the
# block's lane clock pins, while flat timing counts them from the block's
# lane registers. With propagated lane clocks the arcs held the block's
# receive insertion (208 ps at SS), and the top added about 700 ps of hold
# stages that flat timing does not need (review R32). Ideal lane clocks
# make both readings agree.
unset_propagated_clock [get_clocks {tx_clk rx_clk}]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
