# ============================================================================
# write_netlist.tcl : timing netlist of a routed database
# ============================================================================
# Fill, taps and decaps have no signal pins and no timing, so they stay out.

read_db $::env(NETLIST_DB)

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
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
