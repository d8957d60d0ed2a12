# ============================================================================
# msl_top.common.toml : top-level settings shared by both configurations
# ============================================================================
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

# Scan ports in functional mode, each on its chain's clock with 5% of the
# period outside: they carry no data while scan_en holds every flop on D
# (specification section 15)
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 5]
output_pct = [0, 5]

# Scan shift ports, 40% of the scan period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
