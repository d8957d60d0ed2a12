# ============================================================================
# check_layout.tcl : abstract and netlist of a level read back
# ============================================================================

set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $level

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "the abstract has no macro $level"
}

# The abstract's pins against the netlist's ports. Supply pins count only
# against the netlist that has them.
set expected {}
foreach mterm [$master getMTerms] {
  if {$::env(CHECK_SUPPLY) || [$mterm getSigType] ni {POWER GROUND}} {
    lappend expected [$mterm getName]
  }
}
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set missing {}
foreach name $expected {
  if {$name ni $ports} {
    lappend missing $name
  }
}
set extra {}
foreach name $ports {
  if {$name ni $expected} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  error "abstract and netlist differ: pins without a port [lrange $missing 0 7], ports without a pin [lrange $extra 0 7]"
}

set dbu [$block getDbUnitsPerMicron]
puts [format "check layout: %s, %d instances, %d ports, abstract %.3f x %.3f um with %d pins" \
        [file tail $::env(CHECK_NETLIST)] [llength [$block getInsts]] [llength $ports] \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
        [llength [$master getMTerms]]]
puts "handoff check $::env(CHECK_STEP): done"
