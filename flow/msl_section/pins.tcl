# ============================================================================
# pins.tcl : msl_section pin sides
# ============================================================================

set die        [[ord::get_db_block] getDieArea]
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set die_width  [expr {double([$die dx]) / $dbu}]
set middle     [expr {$die_width / 2}]

proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lmap port [get_ports $pattern] {get_full_name $port}]
  }
  return $names
}

# ----------------------------------------------------------------------------
# South edge: lane side
# ----------------------------------------------------------------------------
# Transmit lane in the west half and receive lane in the east half, each
# with its clock and reset.
set transmit_lane [port_names tx_rst_n tx_clk lane_tx_data*]
set receive_lane  [port_names lane_rx_data* rx_clk rx_rst_n]

set_io_pin_constraint -region [format "bottom:0-%.3f" $middle] \
  -pin_names $transmit_lane
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $middle $die_width] \
  -pin_names $receive_lane

# ----------------------------------------------------------------------------
# North edge: core side
# ----------------------------------------------------------------------------
# The buffer read port takes the west half and the write port the east half,
# so that the top can run both buses straight up to the column.
set read_port  [port_names txb_req txb_valid txb_data*]
set write_port [port_names rxb_wr rxb_data*]

set_io_pin_constraint -region [format "top:0-%.3f" $middle] \
  -pin_names $read_port
set_io_pin_constraint -region [format "top:%.3f-%.3f" $middle $die_width] \
  -pin_names $write_port

# Clock at the middle of the north edge, on M5 and fixed ahead of the other
# pins. The tree builder gives the clock's root wire double spacing, and
# with data pins on the next M3 tracks (36 nm) the router was left with two
# spacing markers at this pin that no iteration removed (run 04). The other
# pins keep 0.5 um clear on each side.
set die_top [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_top] \
  -pin_size {0.024 0.384} -force_to_die_boundary
append ::env(PLACE_PINS_ARGS) [format " -exclude top:%.3f-%.3f" \
  [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

# Settings, status, overhead fields, core reset and scan
set placed [concat $transmit_lane $receive_lane $read_port $write_port core_clk]
set others [lmap name [port_names *] {
  if {$name in $placed} continue
  set name
}]
set_io_pin_constraint -region top:* -pin_names $others
