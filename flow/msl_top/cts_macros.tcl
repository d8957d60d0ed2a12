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

set mux       [$block findInst u_clock_reset.u_core_clock_mux.u_mux]
set mux_net   [[$mux findITerm Y] getNet]
set root      [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_root]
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
