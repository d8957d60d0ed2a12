# ============================================================================
# func.sdc : msl_top constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 853.333
set cfg_period  1706.666
set lane_period 1280.000

create_clock -name core_clk -period $core_period [get_ports core_clk]

# The divider register's output is not a clock source of its own: cfg_clk
# is defined on the clock mux after it, where the tree starts.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clock_reset.u_cfg_clock_mux.u_mux/Y]

# Forwarded configuration clock
create_generated_clock -name cfg_clk_out -source [get_pins u_clock_reset.u_cfg_clock_mux.u_mux/Y] \
  -divide_by 1 [get_ports cfg_clk_out]

# Lane clocks of each section; receive clocks are timed at +100 ppm.
for {set section 0} {$section < 8} {incr section} {
  create_clock -name tx_clk$section -period $lane_period [get_ports tx_clk$section]
  create_clock -name rx_clk$section -period 1279.872     [get_ports rx_clk$section]
}

set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -setup 52 [get_clocks {cfg_clk cfg_clk_out}]
set_clock_uncertainty -setup 38 [get_clocks {tx_clk* rx_clk*}]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the root clock muxes pass core_clk and the divider
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan flops capture D
set_case_analysis 0 [get_ports scan_en]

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
# core_clk ports: router
# ----------------------------------------------------------------------------
set core_clock [at_mean_arrival core_clk]
set core_inputs  [get_ports rtr_txd_*]
set core_outputs [get_ports {rtr_txq_* rtr_rxd_*}]

set_input_delay  {*}$core_clock -max 384.0 $core_inputs
set_input_delay  {*}$core_clock -min   0.0 $core_inputs
set_output_delay {*}$core_clock -max 384.0 $core_outputs
set_output_delay {*}$core_clock -min   0.0 $core_outputs

# ----------------------------------------------------------------------------
# cfg_clk ports: AXI4-Lite slave
# ----------------------------------------------------------------------------
set cfg_clock [at_mean_arrival cfg_clk]
set cfg_inputs  [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready
                            cfg_arvalid cfg_araddr* cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready
                            cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq cfg_clk_out}]

set_input_delay  {*}$cfg_clock -max 683.0 $cfg_inputs
set_input_delay  {*}$cfg_clock -min   0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 683.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min   0.0 $cfg_outputs

# The forwarded clock is among the outputs above, with the budget of the
# others. No data path ends on it, so its delay only marks the port as
# constrained.

# ----------------------------------------------------------------------------
# Lane clock ports
# ----------------------------------------------------------------------------
for {set section 0} {$section < 8} {incr section} {
  set transmit_clock [at_mean_arrival tx_clk$section]
  set receive_clock  [at_mean_arrival rx_clk$section]
  set transmit_outputs [get_ports "lane${section}_tx_data*"]
  set receive_inputs   [get_ports "lane${section}_rx_data*"]

  set_output_delay {*}$transmit_clock -max 448.0 $transmit_outputs
  set_output_delay {*}$transmit_clock -min   0.0 $transmit_outputs
  set_input_delay  {*}$receive_clock  -max 448.0 $receive_inputs
  set_input_delay  {*}$receive_clock  -min   0.0 $receive_inputs
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# In functional mode the scan ports carry no data: scan_en holds every flop
# on D, and scan_out shows the last flop of its chain to no receiver. Each
# is timed on its chain's clock with 5% of its period outside the block, so
# that the wire from a far partition to the west edge keeps a setup and a
# hold check without the interface share of the functional ports. A budget
# of 0 against the mean clock arrival leaves the outside no time at all,
# which sign-off does not accept (run 11).
proc scan_ports {clock_name chains} {
  set clock [at_mean_arrival $clock_name]
  set outside [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
  set inputs  [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
  set outputs [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
  set_input_delay  {*}$clock -max $outside $inputs
  set_input_delay  {*}$clock -min 0.0 $inputs
  set_output_delay {*}$clock -max $outside $outputs
  set_output_delay {*}$clock -min 0.0 $outputs
}

scan_ports core_clk [list 0 2 5 8 11 14 17 20 23]
scan_ports cfg_clk  [list 1]
for {set section 0} {$section < 8} {incr section} {
  scan_ports tx_clk$section [list [expr {3 + 3 * $section}]]
  scan_ports rx_clk$section [list [expr {4 + 3 * $section}]]
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Each reset has a zero input delay on the clock of the domain that it
# clears, so that the synchronizer pins of the section views count as
# constrained. The bound below is what times them.
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival cfg_clk]  0.0 [get_ports rst_cfg_n]
for {set section 0} {$section < 8} {incr section} {
  set_input_delay {*}[at_mean_arrival tx_clk$section] 0.0 [get_ports rst_tx_n$section]
  set_input_delay {*}[at_mean_arrival rx_clk$section] 0.0 [get_ports rst_rx_n$section]
}

# Resets are asserted asynchronously and reach only reset synchronizers, at
# the top and inside the sections: bound the wire to them to one core
# period and drop the hold check.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_tx_n* rst_rx_n*}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The core reset also clears each section's lane reset synchronizers,
# asynchronously. The section's view keeps only the setup check against its
# lane clocks, so the top bounds those paths itself.
set section_core_resets [get_pins u_section*/core_rst_n]
set_max_delay $core_period -ignore_clock_latency -through $section_core_resets -to [get_clocks {tx_clk* rx_clk*}]
set_false_path -hold -through $section_core_resets -to [get_clocks {tx_clk* rx_clk*}]

# ----------------------------------------------------------------------------
# Core read register
# ----------------------------------------------------------------------------
# read_word_q (cfg_clk) selects the core value that the core read register
# core_read_q (core_clk) loads. core_read_q loads only on the core edges
# between two cfg edges, and only cfg_rdata reads it, on the cfg edge after
# read_load_q is set: three cfg periods after the edge that loaded
# read_word_q for the read, so the load that it takes is the fifth core
# edge after read_word_q changed. read_word_q holds from that edge until
# the response: the read channel's assertion in msl_cfg_regs checks that it
# does not change while read_wait_q or read_load_q is set, on every read of
# the unit bench of msl_cfg_regs, built with assertions on (specification
# section 9.1). A load on an earlier edge is never read. Setup is checked
# at the second core edge, and hold stays at the launch edge, as without
# the exception. The path is about 1.07 ns of read mux at SS against one
# core period (run 11).
set read_word [get_cells u_cfg_regs.read_word_q*]
set core_read [get_pins u_cfg_regs.core_read_q*/D]
set_multicycle_path 2 -setup -end -from $read_word -to $core_read
set_multicycle_path 1 -hold  -end -from $read_word -to $core_read
