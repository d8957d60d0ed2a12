# ============================================================================
# views.tcl : abstract and netlists of a routed level
# ============================================================================

read_db $::env(HANDOFF_DB)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Fill, taps and decaps have no signal pins and stay out of both netlists,
# as in the netlists that sign-off checks.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_PG_NETLIST)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "views: %s, die %.3f x %.3f um, %d instances, %d ports" [$block getName] \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
        [llength [$block getInsts]] [llength [$block getBTerms]]]
puts "handoff $::env(HANDOFF_STEP): done"
