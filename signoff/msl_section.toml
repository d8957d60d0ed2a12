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

# ----------------------------------------------------------------------------
# Partition testbench
# ----------------------------------------------------------------------------
# The top reads two of the partition's outputs only in cycles where a fault
# in them cannot show, so the partition is also tested alone. This bench
# counts for coverage and mutants, but not at a release.
[[extra_bench]]
top      = "msl_partition_tb"
files    = ["model/msl_model_pkg.sv", "tb/msl_partition_tb.sv"]
plusargs = ["+test=loopback", "+test=resets", "+test=resets +seed=2", "+test=faults"]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/msl_section/results/asap7/msl_section/base/1_2_yosys.v"
odb   = "build/flow/msl_section/results/asap7/msl_section/base/6_final.odb"
gds   = "build/flow/msl_section/results/asap7/msl_section/base/6_final.gds"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched after global placement, so the synthesized netlist has no chains."

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["tx_rst_n", "rx_rst_n", "core_rst_n"]
modes  = ["shift"]
reason = "In shift mode the lane domains run on scan_clk, and the resets still reach only their reset synchronizers."

[[crossing]]
scheme   = "synchroniser"
from     = ["u_tx_fifo.write_gray_q*", "u_tx_fifo.read_gray_q*", "u_rx_fifo.write_gray_q*"]
gated_by = ["tx_core_rst_n", "tx_lane_rst_n", "rx_core_rst_n", "rx_lane_rst_n"]
reason   = "Lane FIFO pointers cross in Gray code through two-stage synchronizers, cleared by the combined core and lane resets."

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.g_row*.row_q*", "u_rx_fifo.g_row*.row_q*"]
reason = "A FIFO row is read only after its write pointer has passed the synchronizers, so it is stable when sampled."

[[crossing]]
scheme   = "synchroniser"
from     = ["underflow_toggle_q*"]
gated_by = ["tx_core_rst_n"]
reason   = "The transmit underflow is a toggle, synchronized into the core domain and edge-detected there."

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n", "rx_rst_n"]
modes  = ["func"]
reason = "Each lane reset is asserted asynchronously and released through a reset synchronizer in every domain that it clears."

# The core reset is synchronous to core_clk and crosses only into the lane
# side reset synchronizers.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_lane_clocks.u_tx_core_reset_sync.*", "u_lane_clocks.u_rx_core_reset_sync.*"]
modes  = ["func"]
reason = "The core reset clears the lane side reset synchronizers asynchronously, and each releases it on its own lane clock."

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
  "rxb_data[255]", "rxb_data[75]", "rxb_data[76]", "rxb_data[77]", "rxb_data[78]",
  "rxb_data[79]", "rxb_data[80]", "rxb_data[81]", "rxb_data[82]", "rxb_data[83]",
  "rxb_data[84]", "rxb_data[160]", "rxb_data[161]", "rxb_data[162]", "rxb_data[163]",
  "rxb_data[164]", "rxb_data[165]", "rxb_data[166]", "rxb_data[167]", "rxb_data[168]",
  "rxb_data[169]", "rxb_data[245]", "rxb_data[246]", "rxb_data[247]", "rxb_data[248]",
  "rxb_data[249]", "rxb_data[250]", "rxb_data[251]", "rxb_data[252]", "rxb_data[253]",
  "rxb_data[254]",
]
reason = "The word format writes the unused tag bits of each entry and bit 255 of the receive buffer word as zero."

[[allow]]
what   = "unread_input"
names  = [
  "txb_data[255]", "txb_data[65]", "txb_data[66]", "txb_data[67]", "txb_data[68]",
  "txb_data[74]", "txb_data[75]", "txb_data[76]", "txb_data[77]", "txb_data[78]",
  "txb_data[79]", "txb_data[80]", "txb_data[81]", "txb_data[82]", "txb_data[83]",
  "txb_data[84]", "txb_data[150]", "txb_data[151]", "txb_data[152]", "txb_data[153]",
  "txb_data[159]", "txb_data[160]", "txb_data[161]", "txb_data[162]", "txb_data[163]",
  "txb_data[164]", "txb_data[165]", "txb_data[166]", "txb_data[167]", "txb_data[168]",
  "txb_data[169]", "txb_data[235]", "txb_data[236]", "txb_data[237]", "txb_data[238]",
  "txb_data[244]", "txb_data[245]", "txb_data[246]", "txb_data[247]", "txb_data[248]",
  "txb_data[249]", "txb_data[250]", "txb_data[251]", "txb_data[252]", "txb_data[253]",
  "txb_data[254]",
]
reason = "The transmit buffer word carries the same unused tag bits and bit 255, which the transmit path never reads."
