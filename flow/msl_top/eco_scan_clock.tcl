# ============================================================================
# eco_scan_clock.tcl : scan clock into both root muxes from one net
# ============================================================================
# Sourced after the repair that follows global routing. scan_clk is data in
# the flow's constraints, so the timing repair buffered it as a net towards
# the partitions, and the cfg clock mux, 3 um from the core clock mux, was
# left at the end of that chain: in shift mode the cfg registers were
# clocked about 400 ps after the core registers, and the crossings between
# them missed hold by up to 380 ps at SS (run 08). The cfg mux's scan clock
# input is moved onto the net that feeds the core mux, and the buffers that
# fed only it are removed.

set block [ord::get_db_block]

# Scan clock inputs of the two muxes
set scan_net [[$block findBTerm scan_clk] getNet]
proc scan_input {block name scan_net} {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    utl::error FLW 970 "No clock mux $name."
  }
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne $scan_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq $scan_net} {
      return $iterm
    }
  }
  utl::error FLW 976 "No input of $name reaches scan_clk through buffers."
}

set core_input [scan_input $block u_clock_reset.u_core_clock_mux.u_mux $scan_net]
set cfg_input  [scan_input $block u_clock_reset.u_cfg_clock_mux.u_mux $scan_net]
set old_net [$cfg_input getNet]
set new_net [$core_input getNet]
if {$old_net ne $new_net} {
  lappend ::eco_touched_nets [$old_net getName] [$new_net getName]
  $cfg_input disconnect
  $cfg_input connect $new_net
  utl::info FLW 900 "cfg clock mux scan input moved from [$old_net getName] to [$new_net getName]."

  # Buffers left without a load
  set net $old_net
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    utl::info FLW 973 "Buffer [$inst getName] left without a load, removed."
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    lappend ::eco_touched_nets [$input_net getName]
    set net $input_net
  }
}
