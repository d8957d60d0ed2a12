# ============================================================================
# port_hold.tcl : hold delay at input ports ahead of repair
# ============================================================================
# An input port's hold check counts from the early arrival at the mean
# register and ends on the late arrival at each flop, so every port misses
# hold by about a tenth of the insertion. The repair would mend each load on
# its own (over 3,000 buffers in the partition), so chains of delay stages
# go after the port's input buffer instead, ahead of all its loads.
#
# The stage is BUFx2 (about 15 ps) unless the level names another master in
# PORT_HOLD_MASTER, with its delay in PORT_HOLD_STAGE_PS.

set block  [ord::get_db_block]
set master_name BUFx2_ASAP7_75t_L
set stage_ps 15.0
if {[info exists ::env(PORT_HOLD_MASTER)]} {
  set master_name $::env(PORT_HOLD_MASTER)
  set stage_ps $::env(PORT_HOLD_STAGE_PS)
}
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  utl::error FLW 962 "Port hold stage $master_name is not in the loaded libraries."
}
set margin $::env(HOLD_SLACK_MARGIN)

# The port's own slack is the worst of every path from it, over both
# corners, and comes from one pass of required times. A path query per port
# and corner took over ten minutes a round at the top's 554 ports.
proc port_hold_slack {port} {
  set slack [get_property $port slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# The first round sizes each chain from the stage's delay, and the later
# rounds top it up.
set added 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach port [all_inputs -no_clocks] {
    set slack [port_hold_slack $port]
    if {$slack < $margin} {
      lappend short [get_full_name $port] [expr {$round == 0 ? int(ceil(($margin - $slack) / $stage_ps)) : 1}]
    }
  }
  if {[llength $short] == 0} {
    break
  }

  foreach {port_name stages} $short {
    set net [[$block findBTerm $port_name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    }
    if {[llength $loads] == 0} {
      continue
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y

    # A net may not share its driver's name in the Verilog netlist.
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name "port_hold_${added}"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${name}_out]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new_net
      set loads [list [$inst findITerm A]]
      incr added
    }
  }
  estimate_parasitics -placement
  utl::info FLW 951 "Hold round $round: [expr {[llength $short] / 2}] input ports below the margin."
}
utl::info FLW 952 "Added $added hold stages at input ports."
