# ============================================================================
# msl_top.toml : sign-off configuration of the top level
# ============================================================================
include  = ["signoff/msl_top.limits.toml", "signoff/msl_top.common.toml"]

# Hardened partition, routed views from its own build
[[macro]]
name = "msl_section"
lef  = "build/flow/msl_section/views/msl_section.lef"
gds  = "build/flow/msl_section/results/asap7/msl_section/base/6_final.gds"
lib  = { slow = "build/flow/msl_section/views/msl_section_slow.lib", fast = "build/flow/msl_section/views/msl_section_fast.lib", typical = "build/flow/msl_section/views/msl_section_typical.lib" }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/msl_top/results/asap7/msl_top/base/1_2_yosys.v"
odb   = "build/flow/msl_top/results/asap7/msl_top/base/6_final.odb"
gds   = "build/flow/msl_top/results/asap7/msl_top/base/6_final.gds"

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
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "The core and cfg resets are asserted asynchronously and released through their reset synchronizers, one on each clock."

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "In shift mode both domains run on scan_clk, and the resets still reach only their reset synchronizers."

[[crossing]]
scheme = "reset"
from   = ["rst_tx_n*", "rst_rx_n*"]
reason = "Each lane reset goes straight to its partition, whose lane reset synchronizers release it on the lane clock."
