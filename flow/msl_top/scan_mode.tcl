# ============================================================================
# scan_mode.tcl : scan enable tree, then an input buffer and a buffer tree
#                 for scan_mode, after the placement's repair
# ============================================================================
source flow/common/scan_enable.tcl

# scan_mode selects the root clock muxes and the partitions' lane clocks,
# and both modes hold it by case analysis. The port buffering skips an
# input under case analysis, and the repair leaves its net alone, so in
# run 11 scan_mode had no input buffer of its own, and the delay stage that
# drove it reached both muxes and the eight partitions with 6.3 ns of slew
# at SS. It gets an input buffer at its pin here, and, released for one
# repair, a buffer tree before the clock tree is built.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  [$block findBTerm scan_mode]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 898 "No scan_mode port with a net."
}
set port_net [$port getNet]
set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $loads] == 0} {
  utl::error FLW 898 "scan_mode reaches no pin."
}
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$master eq "NULL"} {
  utl::error FLW 898 "BUFx4_ASAP7_75t_L is not in the loaded libraries."
}
set box [$port getBBox]
set buffer [odb::dbInst_create $block $master scan_mode_input]
$buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$buffer setPlacementStatus PLACED
set buffered_net [odb::dbNet_create $block scan_mode_buffered]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $buffered_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered_net

set cells_before [sta::network_leaf_instance_count]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
utl::info FLW 897 "scan_mode: input buffer for [llength $loads] pins, and [expr {[sta::network_leaf_instance_count] - $cells_before}] cells from the repair."
