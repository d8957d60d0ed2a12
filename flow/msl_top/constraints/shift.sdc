# ============================================================================
# shift.sdc : msl_top constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF. Every register of the top and of the sections
# is clocked from scan_clk in this mode.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 5000.0
set core_period  853.333

create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

# Each section's lane clock muxes pass scan_clk in this mode, but the
# section's timing view relates its lane side pins to tx_clk and rx_clk.
# The lane clock ports therefore carry the scan clock's waveform here, so
# that those pins are timed at the shift period.
for {set section 0} {$section < 8} {incr section} {
  create_clock -name tx_clk$section -period $shift_period [get_ports tx_clk$section]
  create_clock -name rx_clk$section -period $shift_period [get_ports rx_clk$section]
}

# Forwarded configuration clock, which carries the scan clock in this mode.
# The master is named because the timer's own search for it through the
# mux fan-in does not end on this netlist.
create_generated_clock -name cfg_clk_out -source [get_pins u_clock_reset.u_cfg_clock_mux.u_mux/Y] \
  -master_clock scan_clk -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold    8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: the root clock muxes and the sections' lane clock muxes pass
# scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: scan flops capture SI
set_case_analysis 1 [get_ports scan_en]

set tied_bits {}
foreach {high low} {84 75 169 160 255 245} {
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend tied_bits "u_section*/rxb_data\[$bit\]"
  }
}

# The word format writes the unused tag bits of each entry and bit 255 as
# zero, so these section outputs are tied and the deskew buffer pins that
# they feed see no path.
set_case_analysis 0 [get_pins $tied_bits]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk ports
# ----------------------------------------------------------------------------
set scan_clock [at_mean_arrival scan_clk]
set shift_input_names  {rtr_txd_* cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb*
                        cfg_bready cfg_arvalid cfg_araddr* cfg_rready scan_in[0] scan_in[1]}
set shift_output_names {rtr_txq_* rtr_rxd_* cfg_awready cfg_wready cfg_bvalid cfg_bresp*
                        cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq
                        scan_out[0] scan_out[1] cfg_clk_out}
# Every chain of the sections is clocked by scan_clk in this mode, the lane
# chains too, through the section's lane clock muxes, so all their scan
# inputs count from scan_clk. Counted from the lane clocks, whose ports
# reach no register in this mode, the receive chains' scan inputs missed
# hold by up to 323.6 ps at FF in the flat timing of run 11. The lane
# chains' scan outputs stay on their lane clocks (below): on scan_clk, the
# top's timing, which reads the section's view, launched them from the
# lane clock pin with no tree ahead of it, and they missed output hold by
# up to 299 ps at SS (trial on the routed top of run 11).
for {set section 0} {$section < 8} {incr section} {
  for {set chain [expr {2 + 3 * $section}]} {$chain < 5 + 3 * $section} {incr chain} {
    lappend shift_input_names "scan_in\[$chain\]"
  }
  lappend shift_output_names "scan_out\[[expr {2 + 3 * $section}]\]"
}
set shift_inputs  [get_ports $shift_input_names]
set shift_outputs [get_ports $shift_output_names]

set_input_delay  {*}$scan_clock -max 2000.0 $shift_inputs
set_input_delay  {*}$scan_clock -min    0.0 $shift_inputs
set_output_delay {*}$scan_clock -max 2000.0 $shift_outputs
set_output_delay {*}$scan_clock -min    0.0 $shift_outputs

# The forwarded clock is among the outputs above. No data path ends on it,
# so its delay only marks the port as constrained.

# ----------------------------------------------------------------------------
# Lane clock ports
# ----------------------------------------------------------------------------
# Lane ports and the lane chains' scan outputs count from their lane
# domain, as in functional mode, because that domain's registers sit behind
# the section's own scan clock mux.
for {set section 0} {$section < 8} {incr section} {
  set transmit_clock [at_mean_arrival tx_clk$section]
  set receive_clock  [at_mean_arrival rx_clk$section]

  set transmit_outputs [get_ports "lane${section}_tx_data* scan_out\[[expr {3 + 3 * $section}]\]"]
  set receive_inputs   [get_ports "lane${section}_rx_data*"]
  set receive_outputs  [get_ports "scan_out\[[expr {4 + 3 * $section}]\]"]

  set_output_delay {*}$transmit_clock -max 2000.0 $transmit_outputs
  set_output_delay {*}$transmit_clock -min    0.0 $transmit_outputs
  set_input_delay  {*}$receive_clock  -max 2000.0 $receive_inputs
  set_input_delay  {*}$receive_clock  -min    0.0 $receive_inputs
  set_output_delay {*}$receive_clock  -max 2000.0 $receive_outputs
  set_output_delay {*}$receive_clock  -min    0.0 $receive_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Resets have a zero input delay on the scan clock, so that the synchronizer
# pins of the section views count as constrained. The bound below is what
# times them.
set_input_delay {*}$scan_clock 0.0 [get_ports {rst_core_n rst_cfg_n rst_tx_n* rst_rx_n*}]

# Resets are asserted asynchronously and reach only reset synchronizers, at
# the top and inside the sections: bound the wire to them to one core
# period and drop the hold check.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_tx_n* rst_rx_n*}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
