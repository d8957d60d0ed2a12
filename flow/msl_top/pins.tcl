# ============================================================================
# pins.tcl : msl_top pin sides and places
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lmap port [get_ports $pattern] {get_full_name $port}]
  }
  return $names
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# x range of an instance in um
proc span {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# Column and partition of each section, found by name
foreach inst [$block getInsts] {
  if {[regexp {^u_section([0-7])$} [$inst getName] -> section]} {
    set partition($section) $inst
  } elseif {[regexp {^u_tx_buffer([0-7])\.} [$inst getName] -> section] && [[$inst getMaster] isBlock]} {
    set memory($section) $inst
  }
}

# ----------------------------------------------------------------------------
# North edge: router
# ----------------------------------------------------------------------------
# Each section's blocks and per-section bits take the edge above its column,
# from the column's pin channel to the SRAM's east edge. Requests and the
# valid strobes sit at the middle.
set centre [expr {$die_width / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre - 15.0}] [expr {$centre + 15.0}]] \
  -pin_names [port_names rtr_txq_* rtr_txd_valid rtr_rxd_valid]

for {set section 0} {$section < 8} {incr section} {
  lassign [span $memory($section)] memory_west memory_east
  set low  [expr {66 * $section}]
  set high [expr {$low + 65}]
  set names [concat [bits rtr_txd_data $low $high] [bits rtr_rxd_data $low $high] \
                    [bits rtr_rxd_client [expr {4 * $section}] [expr {4 * $section + 3}]] \
                    [bits rtr_rxd_used $section $section] [bits rtr_rxd_error $section $section]]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$memory_west - 11.0}] $memory_east] \
    -pin_names $names
}

# ----------------------------------------------------------------------------
# South edge: lanes
# ----------------------------------------------------------------------------
for {set section 0} {$section < 8} {incr section} {
  lassign [span $partition($section)] west east
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $west $east] \
    -pin_names [port_names lane${section}_* tx_clk$section rx_clk$section rst_tx_n$section rst_rx_n$section]
}

# ----------------------------------------------------------------------------
# West edge: clock, resets, configuration and scan
# ----------------------------------------------------------------------------
# The core clock enters at the northwest corner, next to the clock root.
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$die_height - 8.0}] [expr {$die_height - 2.0}]] \
  -pin_names core_clk
set_io_pin_constraint -region left:* \
  -pin_names [port_names cfg_* rst_core_n rst_cfg_n scan_*]
