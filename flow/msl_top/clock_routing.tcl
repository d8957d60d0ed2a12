# ============================================================================
# clock_routing.tcl : double spacing on the clock trunk and branches
# ============================================================================

# The tree is estimated on M5 at the default width (cts_tree.tcl), and the
# clock nets route on M4 to M7 (MIN_CLK_ROUTING_LAYER). Every clock net
# above the leaves keeps one free track each side, so that the router
# neither packs nor detours it. Leaf nets stay on the default rule, since
# their many register pins need the access of plain wires.
create_ndr -name CLOCK_2S \
  -width   {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.040 M9 0.040} \
  -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.040 M9 0.040}

set block [ord::get_db_block]
set tree_cells {^(BUF|INV|ICG|AO22)}
set branches 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  if {[llength $loads] == 0} continue
  set branch 1
  foreach iterm $loads {
    if {![regexp $tree_cells [[[$iterm getInst] getMaster] getName]]} {
      set branch 0
      break
    }
  }
  if {$branch} {
    assign_ndr -ndr CLOCK_2S -net [$net getName]
    incr branches
  } else {
    incr leaves
  }
}
utl::info FLW 939 "Double spacing on $branches clock branch nets, $leaves leaf nets on the default rule."
