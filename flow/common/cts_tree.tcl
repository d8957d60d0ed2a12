# ============================================================================
# cts_tree.tcl : clock tree wire model, gate sizes and buffers
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, close to M2. Tree wires
# are routed on M5 (19 ohm/um), so the estimate would oversize the tree and
# lengthen insertion by about a third.
set_wire_rc -clock -layer M5

# The RTL's clock gates are ICGx1 in RVT, which take over 100 ps at SS to
# drive a gated subtree, and the free branches are then delayed to match.
# ICGx4 in LVT has the same pins and drives one row of leaf buffers.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 941 "Resized $gates clock gates to ICGx4_ASAP7_75t_L."

set_dont_use $::env(DONT_USE_CELLS)
