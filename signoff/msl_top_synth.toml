# ============================================================================
# msl_top_synth.toml : top level before the partition has views
# ============================================================================
# The early sign-off run of CI judges the top's constraints on its
# synthesized netlist, with the partition a black box of its RTL's ports.
name    = "msl_top"
include = ["signoff/msl_top.limits.toml", "signoff/msl_top.common.toml"]

[[macro]]
name = "msl_section"
