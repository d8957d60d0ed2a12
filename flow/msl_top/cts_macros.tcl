# ============================================================================
# cts_macros.tcl : clock root at the corner pin, macro pins off the tree
# ============================================================================

source flow/common/cts_tree.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------
# The placer pulls the root mux to the middle of its loads, which leaves
# 270 um of unbuffered wire from the corner pin. The mux goes next to the
# pin, and a BUFx12f after it drives the tree.
set pin_box [[$block findBTerm core_clk] getBBox]
set core    [$block getCoreArea]
set root_x  [expr {max([$pin_box xMin], [$core xMin]) + round(1.0 * $dbu)}]
set root_y  [expr {min([$pin_box yMin], [$core yMax]) - round(3.0 * $dbu)}]
foreach name {u_clock_reset.u_core_clock_mux.u_mux u_clock_reset.u_core_clock_mux.u_select} {
  [$block findInst $name] setLocation $root_x $root_y
}

# The mux and the root buffer are SLVT, as is the trunk after them.
set mux       [$block findInst u_clock_reset.u_core_clock_mux.u_mux]
$mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
set mux_net   [[$mux findITerm Y] getNet]
set root      [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clock_root]
set root_net  [odb::dbNet_create $block clock_root_out]
$root_net setSigType CLOCK
$root setLocation $root_x [expr {$root_y - round(1.0 * $dbu)}]
$root setPlacementStatus PLACED
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $mux_net
[$root findITerm Y] connect $root_net

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs and partitions on one macro tree balanced to
# the registers and ignores their scheduled offsets. Their clock pins are
# disconnected here and driven from a trunk of their own after the tree.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram7_64x256"} {
    set iterm [$inst findITerm clk]
  } elseif {$master_name eq "msl_section"} {
    set iterm [$inst findITerm core_clk]
  } else {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
utl::info FLW 942 "Disconnected [llength $::macro_clock_pins] macro clock pins ahead of the tree."

# ----------------------------------------------------------------------------
# Divider
# ----------------------------------------------------------------------------
# The cfg tree hangs on the divider, so a divider clocked at the end of the
# register tree would add the whole core insertion to cfg_clk's. The divider
# and the cfg clock mux go next to the root, and the divider's clock pin is
# taken off here and joins the root or a delay stage after the tree.
set dividers {}
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset.divider_q*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend dividers $inst
  }
}
if {[llength $dividers] != 1} {
  utl::error FLW 945 "Expected one divider register, found [llength $dividers]."
}
set ::divider_clock_pin [list [[lindex $dividers 0] getName] CLK]
[[lindex $dividers 0] findITerm CLK] disconnect
set divider [lindex $dividers 0]
# The cfg tree starts at the divider's output: an SDFHx4 in SLVT takes
# about 30 ps less from clock to QN at SS than the synthesized SDFHx1.
$divider swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_SL]
$divider setLocation [expr {$root_x + round(3.0 * $dbu)}] $root_y
foreach name {u_clock_reset.u_cfg_clock_mux.u_mux u_clock_reset.u_cfg_clock_mux.u_select} {
  [$block findInst $name] setLocation [expr {$root_x + round(3.0 * $dbu)}] [expr {$root_y - round(1.0 * $dbu)}]
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The divider's QN reaches the mux through the inverter that synthesis put
# after it, placed among the divider's data loads, and QN also drives those
# loads. The mux gets its own SLVT cell of the same polarity beside the
# divider, and a buffer there takes the data loads off QN.
set cfg_mux      [$block findInst u_clock_reset.u_cfg_clock_mux.u_mux]
set divider_out  [[$divider findITerm QN] getNet]
set clock_input  NULL
foreach iterm [$cfg_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set inverters 0
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {$inst eq $divider} {
      set clock_input $iterm
      break
    }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      incr inverters
    }
    set net [[lindex [lmap it [$inst getITerms] {if {[$it isInputSignal]} {set it} else continue}] 0] getNet]
  }
  if {$clock_input ne "NULL"} {
    break
  }
}
if {$clock_input eq "NULL"} {
  utl::error FLW 948 "No path of inverters and buffers from the divider to the cfg clock mux."
}

set data_buffer [new_cell BUFx4_ASAP7_75t_L divider_data_buffer [expr {$root_x + round(6.0 * $dbu)}] $root_y]
set data_net    [odb::dbNet_create $block divider_data_buffer_out]
foreach iterm [$divider_out getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $data_net
  }
}
[$data_buffer findITerm A] connect $divider_out
[$data_buffer findITerm Y] connect $data_net

set clock_master [expr {$inverters % 2 ? "INVx4_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
set clock_cell   [new_cell $clock_master cfg_clock_source [expr {$root_x + round(3.0 * $dbu)}] \
                    [expr {$root_y - round(2.0 * $dbu)}]]
set clock_net    [odb::dbNet_create $block cfg_clock_source_out]
$clock_net setSigType CLOCK
$clock_input disconnect
$clock_input connect $clock_net
[$clock_cell findITerm A] connect $divider_out
[$clock_cell findITerm Y] connect $clock_net
$cfg_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]

# A root buffer beside the mux drives the cfg tree, as on core.
set cfg_mux_net [[$cfg_mux findITerm Y] getNet]
set cfg_root    [new_cell BUFx12f_ASAP7_75t_SL cfg_clock_root [expr {$root_x + round(3.0 * $dbu)}] \
                   [expr {$root_y - round(3.0 * $dbu)}]]
set cfg_root_net [odb::dbNet_create $block cfg_clock_root_out]
$cfg_root_net setSigType CLOCK
foreach iterm [$cfg_mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $cfg_root_net
  }
}
[$cfg_root findITerm A] connect $cfg_mux_net
[$cfg_root findITerm Y] connect $cfg_root_net
utl::info FLW 947 "Divider and cfg clock mux at the root, $clock_master to the mux, cfg root buffer after it."

# The divider is clocked about 450 ps before the core registers, so its
# next-state logic follows it to the root: three levels of gates ahead of
# its D pin, up to the first register, port or net of more than five
# loads.
proc fanin_gates {iterm depth} {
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
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [llength [$net getITerms]] > 6} {
    return $gates
  }
  lappend gates $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend gates {*}[fanin_gates $input [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $gates]
}
set next_state [fanin_gates [$divider findITerm D] 3]
foreach gate $next_state {
  $gate setLocation [expr {$root_x + round(6.0 * $dbu)}] [expr {$root_y - round(1.0 * $dbu)}]
}
utl::info FLW 950 "Moved [llength $next_state] gates of the divider's next state to the root."

# The registers that start the stop request are clocked with the core
# registers, up to 600 ps after the divider, so they and the request gate go
# beside it, to keep those paths short.
set stop_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.(u_core_reset_sync\.|u_divider_reset_sync\.|stop_seen_q)} [$inst getName]]
      && [$inst findITerm CLK] ne "NULL"} {
    lappend stop_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend stop_cells {*}[fanin_gates $iterm 2]
      }
    }
  }
}
foreach inst [lsort -unique $stop_cells] {
  $inst setLocation [expr {$root_x + round(9.0 * $dbu)}] [expr {$root_y - round(1.0 * $dbu)}]
}
utl::info FLW 953 "Moved [llength [lsort -unique $stop_cells]] stop request cells to the root."
