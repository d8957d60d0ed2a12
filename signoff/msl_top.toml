# ============================================================================
# msl_top.toml : sign-off configuration of the top level
# ============================================================================
include  = "signoff/msl_top.limits.toml"
design   = "designs/msl_top.json"
patience = 4

[[mode]]
name = "func"
sdc  = ["flow/msl_top/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/msl_top/constraints/shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Hardened partition, views from its own build
[[macro]]
name = "msl_section"
lef  = "build/flow/msl_section/views/msl_section.lef"
lib  = { slow = "build/flow/msl_section/views/msl_section_slow.lib", fast = "build/flow/msl_section/views/msl_section_fast.lib" }
