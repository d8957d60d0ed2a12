# ============================================================================
# eco_root.tcl : the divider's reset inputs back on their synchronizers
# ============================================================================
# Sourced after the repair that follows global routing. The divider's next
# state and the stop request register read both reset synchronizers, which
# stand beside them at the root. The timing repair buffered the synchronizer
# outputs into the reset distribution, and the gates at the root were left
# at the end of its buffer chains: about 470 ps from the synchronizer to the
# divider at SS, against 350 ps that the divider's lead leaves (setup miss
# of 220 ps after the tree, run 08). Each input of those gates that reaches
# a synchronizer through buffers alone is moved onto the synchronizer's
# output net, which adds one gate load there.

set block [ord::get_db_block]

set sources {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.u_(core|divider)_reset_sync\.sync_rst_n} [$inst getName]]
      && [$inst findITerm CLK] ne "NULL"} {
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    dict set sources [[$output getNet] getName] 1
  }
}
if {[dict size $sources] != 2} {
  utl::error FLW 991 "Expected two reset synchronizer outputs, found [dict size $sources]."
}

# Gates within three levels ahead of a register's D pin
proc eco_cone {iterm depth} {
  set gates {}
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL"} {
    return $gates
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $gates
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return $gates
  }
  lappend gates $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend gates {*}[eco_cone $input [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $gates]
}

set gates {}
foreach name {u_clock_reset.divider_q u_clock_reset.stop_seen_q} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend gates {*}[eco_cone [$inst findITerm D] 3]
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 992 "No register $name."
  }
}

set moved 0
foreach gate [lsort -unique $gates] {
  if {[string match BUF* [[$gate getMaster] getName]]} continue
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    set source $net
    set hops 0
    while {![dict exists $sources [$source getName]]} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set source [[[$driver getInst] findITerm A] getNet]
      incr hops
    }
    if {$hops > 0 && [dict exists $sources [$source getName]]} {
      lappend ::eco_touched_nets [$net getName] [$source getName]
      $input disconnect
      $input connect $source
      incr moved
      utl::info FLW 993 "[$gate getName]/[[$input getMTerm] getName] moved from [$net getName] to [$source getName], $hops buffers skipped."
    }
  }
}
utl::info FLW 994 "Moved $moved gate inputs onto the reset synchronizer outputs."
