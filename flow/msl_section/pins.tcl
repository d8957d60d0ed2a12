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

# Clock at the middle of the north edge
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]] \
  -pin_names core_clk

# Settings, status, overhead fields, core reset and scan
set placed [concat $transmit_lane $receive_lane $read_port $write_port core_clk]
set others [lmap name [port_names *] {
  if {$name in $placed} continue
  set name
}]
set_io_pin_constraint -region top:* -pin_names $others
