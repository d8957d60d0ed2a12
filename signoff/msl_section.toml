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

# Port budgets, derived from the top's paths (specification section 11.2)
[[timing.port]]
name       = ["txb_data*"]
modes      = ["func"]
input_pct  = [0, 60]

[[timing.port]]
name       = ["txb_valid", "oh_tx_mgmt*", "ctl_*", "core_rst_n", "scan_in[0]"]
modes      = ["func"]
input_pct  = [0, 45]

[[timing.port]]
name       = ["rxb_*"]
modes      = ["func"]
output_pct = [0, 50]

[[timing.port]]
name       = ["txb_req", "oh_rx_*", "sts_*", "scan_out[0]"]
modes      = ["func"]
output_pct = [0, 45]

[[timing.port]]
name       = ["lane_*", "scan_in[1]", "scan_in[2]", "scan_out[1]", "scan_out[2]"]
modes      = ["func"]
input_pct  = [0, 38]
output_pct = [0, 38]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
