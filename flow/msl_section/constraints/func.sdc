# ============================================================================
# func.sdc : msl_section constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 853.333
set lane_period 1280.000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk   -period $lane_period [get_ports tx_clk]

# Recovered lane clock, timed at +100 ppm
create_clock -name rx_clk   -period 1279.872     [get_ports rx_clk]

set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the lane clock muxes pass tx_clk and rx_clk
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan flops capture D
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Timing views of the block are written without the port driver, because
# the model would count its delay into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------
# Transmit buffer read data comes straight from the SRAM at the top.
set core_clock [at_mean_arrival core_clk]

set_input_delay  {*}$core_clock -max 512.0 [get_ports txb_data*]
set_input_delay  {*}$core_clock -max 384.0 [get_ports {txb_valid oh_tx_mgmt* ctl_* core_rst_n scan_in[0]}]
set_input_delay  {*}$core_clock -min   0.0 [get_ports {txb_data* txb_valid oh_tx_mgmt* ctl_* core_rst_n scan_in[0]}]

set_output_delay {*}$core_clock -max 427.0 [get_ports rxb_*]
set_output_delay {*}$core_clock -max 384.0 [get_ports {txb_req oh_rx_* sts_* scan_out[0]}]
set_output_delay {*}$core_clock -min   0.0 [get_ports {rxb_* txb_req oh_rx_* sts_* scan_out[0]}]

# ----------------------------------------------------------------------------
# tx_clk ports
# ----------------------------------------------------------------------------
set transmit_clock [at_mean_arrival tx_clk]

set_input_delay  {*}$transmit_clock -max 486.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$transmit_clock -min   0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$transmit_clock -max 486.0 [get_ports {lane_tx_data* scan_out[1]}]
set_output_delay {*}$transmit_clock -min   0.0 [get_ports {lane_tx_data* scan_out[1]}]

# ----------------------------------------------------------------------------
# rx_clk ports
# ----------------------------------------------------------------------------
set receive_clock [at_mean_arrival rx_clk]

set_input_delay  {*}$receive_clock -max 486.0 [get_ports {lane_rx_data* scan_in[2]}]
set_input_delay  {*}$receive_clock -min   0.0 [get_ports {lane_rx_data* scan_in[2]}]
set_output_delay {*}$receive_clock -max 486.0 [get_ports {scan_out[2]}]
set_output_delay {*}$receive_clock -min   0.0 [get_ports {scan_out[2]}]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# Each crossing below is bounded to one core period, the faster clock, with
# the clock trees left out, and has no hold check, which means nothing
# between unrelated clocks.
set fifo_pointers [get_cells {u_tx_fifo.write_gray_q* u_tx_fifo.read_gray_q* u_rx_fifo.write_gray_q*}]
set fifo_first    [get_cells {u_tx_fifo.g_sync*.stage1_q* u_rx_fifo.g_sync*.stage1_q*}]
set fifo_rows     [get_cells {u_tx_fifo.g_row*.row_q* u_rx_fifo.g_row*.row_q*}]
set fifo_outputs  [get_cells {u_tx_fifo.read_data* u_rx_fifo.read_data*}]

# Lane FIFO pointers: Gray coded into their synchronizers, so the bound
# keeps the bits of one step within a period of each other.
set_max_delay $core_period -ignore_clock_latency -from $fifo_pointers -to $fifo_first
set_false_path -hold -from $fifo_pointers -to $fifo_first

# Lane FIFO rows: a row is read at least two read cycles after it was
# written, once its pointer has passed the synchronizers.
set_max_delay $core_period -ignore_clock_latency -from $fifo_rows -to $fifo_outputs
set_false_path -hold -from $fifo_rows -to $fifo_outputs

# Transmit underflow toggle into its core synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells underflow_toggle_q*] -to [get_cells u_underflow_sync.stage1_q*]
set_false_path -hold -from [get_cells underflow_toggle_q*] -to [get_cells u_underflow_sync.stage1_q*]

# Lane resets are asynchronous and reach only reset synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {tx_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n}]

# The core reset also clears the reset synchronizers of both lane domains,
# asynchronously.
set lane_core_resets [get_cells {u_lane_clocks.u_tx_core_reset_sync.* u_lane_clocks.u_rx_core_reset_sync.*}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $lane_core_resets
set_false_path -hold -from [get_ports core_rst_n] -to $lane_core_resets
