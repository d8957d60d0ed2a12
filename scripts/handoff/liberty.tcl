# ============================================================================
# liberty.tcl : one-corner timing model of a routed level
# ============================================================================
# One corner a session: with several corners loaded, each view gets the
# slow clock-to-output, which hides hold misses at the next level.

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The constraints come without port drivers, which the model would count
# into every arc. Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Arcs count from the level's clock pins, so each holds the level's own
# insertion delay. A generated clock keeps the latency of its source.
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    set_clock_latency -source 0 $clock
  }
}

# The partition's lane clocks stay ideal, as in the views that the top is
# built with: the top has no lane registers, and its lane budgets count
# from the partition's lane clock pins (review R32).
if {$::env(HANDOFF_IDEAL_CLOCKS) ne ""} {
  unset_propagated_clock [get_clocks $::env(HANDOFF_IDEAL_CLOCKS)]
}

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
puts "handoff $::env(HANDOFF_STEP): done"
