# ============================================================================
# msl_section.toml : sign-off configuration of the section partition
# ============================================================================
include = "signoff/msl_section.limits.toml"
design  = "designs/msl_section.json"

[[mode]]
name = "func"
sdc  = ["flow/msl_section/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/msl_section/constraints/shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]
