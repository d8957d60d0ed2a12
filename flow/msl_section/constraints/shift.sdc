# ============================================================================
# shift.sdc : msl_section constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF. In shift mode the top drives the scan clock into
# core_clk through its own clock mux, and the lane clock muxes here select
# scan_clk, so both clocks below are the tester's scan clock.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 5000.0
set core_period  853.333

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold    8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: the lane clock muxes pass scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: scan flops capture SI
set_case_analysis 1 [get_ports scan_en]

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
set core_clock [at_mean_arrival core_clk]
set core_inputs  [get_ports {txb_data* txb_valid oh_tx_mgmt* ctl_* core_rst_n scan_in[0]}]
set core_outputs [get_ports {rxb_* txb_req oh_rx_* sts_* scan_out[0]}]

set_input_delay  {*}$core_clock -max 2000.0 $core_inputs
set_input_delay  {*}$core_clock -min    0.0 $core_inputs
set_output_delay {*}$core_clock -max 2000.0 $core_outputs
set_output_delay {*}$core_clock -min    0.0 $core_outputs

# ----------------------------------------------------------------------------
# scan_clk ports
# ----------------------------------------------------------------------------
set scan_clock [at_mean_arrival scan_clk]
set lane_inputs  [get_ports {lane_rx_data* scan_in[1] scan_in[2]}]
set lane_outputs [get_ports {lane_tx_data* scan_out[1] scan_out[2]}]

set_input_delay  {*}$scan_clock -max 2000.0 $lane_inputs
set_input_delay  {*}$scan_clock -min    0.0 $lane_inputs
set_output_delay {*}$scan_clock -max 2000.0 $lane_outputs
set_output_delay {*}$scan_clock -min    0.0 $lane_outputs

# ----------------------------------------------------------------------------
# Functional crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# The functional crossings keep their bounds of one core period and have no
# hold check. In shift mode every flop captures SI, so these D paths carry
# no shift data.
set fifo_pointers [get_cells {u_tx_fifo.write_gray_q* u_tx_fifo.read_gray_q* u_rx_fifo.write_gray_q*}]
set fifo_first    [get_cells {u_tx_fifo.g_sync*.stage1_q* u_rx_fifo.g_sync*.stage1_q*}]
set fifo_rows     [get_cells {u_tx_fifo.g_row*.row_q* u_rx_fifo.g_row*.row_q*}]
set fifo_outputs  [get_cells {u_tx_fifo.read_data* u_rx_fifo.read_data*}]

# Lane FIFO pointers into their synchronizers
set_max_delay $core_period -ignore_clock_latency -from $fifo_pointers -to $fifo_first
set_false_path -hold -from $fifo_pointers -to $fifo_first

# Lane FIFO rows into the read register
set_max_delay $core_period -ignore_clock_latency -from $fifo_rows -to $fifo_outputs
set_false_path -hold -from $fifo_rows -to $fifo_outputs

# Transmit underflow toggle into its core synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells underflow_toggle_q*] -to [get_cells u_underflow_sync.stage1_q*]
set_false_path -hold -from [get_cells underflow_toggle_q*] -to [get_cells u_underflow_sync.stage1_q*]

# Resets are asynchronous and reach only reset synchronizers. In shift
# mode they arrive with the shift budget of 2 ns, so their bound is one
# shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {tx_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n}]

# The core reset also clears the reset synchronizers of both lane domains,
# asynchronously.
set lane_core_resets [get_cells {u_lane_clocks.u_tx_core_reset_sync.* u_lane_clocks.u_rx_core_reset_sync.*}]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n] -to $lane_core_resets
set_false_path -hold -from [get_ports core_rst_n] -to $lane_core_resets
