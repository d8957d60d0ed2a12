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

# The section scan inputs are compared as tied, because the section's own
# sign-off shows that they change nothing while scan_en is 0.
[[inserted]]
hold   = { "u_section*/scan_in*" = 0 }
stage  = "layout"
reason = "The section chains are joined to the block's scan ports when the top is stitched after global placement, so the synthesized netlist ties the section scan inputs to 0."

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

# The section pins below are no flip-flops at this level. The section's own
# sign-off checks the reset synchronizers behind them.
[[crossing]]
scheme = "other"
from   = ["rst_tx_n*", "rst_rx_n*"]
to     = ["u_section*.tx_rst_n", "u_section*.rx_rst_n"]
reason = "Each lane reset goes straight to its section, where reset synchronizers release it on the lane clock and on core_clk."

[[crossing]]
scheme = "other"
from   = ["u_clock_reset.u_core_reset_sync.sync_rst_n", "u_clock_reset.stop_seen_q", "u_clock_reset.stop_ended_q"]
to     = ["u_section*.core_rst_n"]
reason = "The core reset, the synchronizer output held by the two stop registers for two core cycles after a reset of both rst_core_n and rst_cfg_n, also clears each section's lane side reset synchronizers asynchronously, and each releases it on its own lane clock. The AND of the three core_clk registers rises only when its last input rises, so it cannot glitch."

# ----------------------------------------------------------------------------
# Registers clocked apart from the mean
# ----------------------------------------------------------------------------
[[timing.offset]]
name   = ["u_clock_reset.divider_q$_SDFF_PP0_"]
reason = "The divider register that starts cfg_clk is clocked at the root of the core tree, ahead of the register mean, so that the cfg registers land on the core mean (specification section 13, its row of the skew schedule). Its only path to a port runs through the cfg clock mux to the forwarded clock cfg_clk_out, and it is held to its row of the schedule, not to the port registers' mean."

# ----------------------------------------------------------------------------
# Lockup latch
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_divider"]
reason = "The divider register is clocked at the root, about 450 ps before the registers that follow it in the core chain, so a lockup latch on its scan output hands the shift data on half a period later (specification section 15)."

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "The slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is 0 (specification section 9.1)."

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[25]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "No register has a field above bit 24 but ID, whose value 32'h4D53_4C01 has these bits at 0, and unused bits read as 0 (specification section 9.2)."

[[allow]]
what   = "unread_input"
names  = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "Registers sit at word addresses and address bits [1:0] are ignored (specification section 9.1)."

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
          "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "No writable field lies above bit 15, unused bits ignore writes, and the strobes of bytes 2 and 3 therefore select nothing (specification section 9.2, Lahn-MSL interface section 5.2)."

[[allow]]
what   = "unread_input"
names  = ["rtr_txd_data[64]", "rtr_txd_data[130]", "rtr_txd_data[196]", "rtr_txd_data[262]",
          "rtr_txd_data[328]", "rtr_txd_data[394]", "rtr_txd_data[460]", "rtr_txd_data[526]"]
reason = "The transmit path keeps bit 65 of each router block as its control bit and does not check the sync header, so bit 64 of each block is not read (specification section 3.2)."
