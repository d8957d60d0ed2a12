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

# Scan ports in functional mode, each on its chain's clock with the budget
# of that clock's interface
[[timing.port]]
name       = ["scan_in[0]", "scan_in[2]", "scan_in[5]", "scan_in[8]", "scan_in[11]", "scan_in[14]",
              "scan_in[17]", "scan_in[20]", "scan_in[23]",
              "scan_out[0]", "scan_out[2]", "scan_out[5]", "scan_out[8]", "scan_out[11]", "scan_out[14]",
              "scan_out[17]", "scan_out[20]", "scan_out[23]"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["scan_in[1]", "scan_out[1]"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["scan_in[3]", "scan_in[4]", "scan_in[6]", "scan_in[7]", "scan_in[9]", "scan_in[10]",
              "scan_in[12]", "scan_in[13]", "scan_in[15]", "scan_in[16]", "scan_in[18]", "scan_in[19]",
              "scan_in[21]", "scan_in[22]", "scan_in[24]", "scan_in[25]",
              "scan_out[3]", "scan_out[4]", "scan_out[6]", "scan_out[7]", "scan_out[9]", "scan_out[10]",
              "scan_out[12]", "scan_out[13]", "scan_out[15]", "scan_out[16]", "scan_out[18]", "scan_out[19]",
              "scan_out[21]", "scan_out[22]", "scan_out[24]", "scan_out[25]"]
modes      = ["func"]
input_pct  = [0, 35]
output_pct = [0, 35]

# Scan shift ports, 40% of the scan period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
