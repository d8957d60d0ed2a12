# ============================================================================
# pin_width.tcl : block pins at their layer's minimum width
# ============================================================================
# The deck forbids a shape across a metal's direction at an even multiple
# of its minimum width (M5.W.3), and the router finds no access point on
# such a pin. A pin drawn that wide is narrowed to the minimum width about
# its centre, which stays on its track. Routing at the pin is unchanged.

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set narrowed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      continue
    }
    set box    [lindex $boxes 0]
    set layer  [$box getTechLayer]
    set width  [$layer getWidth]
    set across [expr {[$layer getDirection] eq "VERTICAL" ? [$box getDX] : [$box getDY]}]
    if {$across == $width || $across % (2 * $width) != 0} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {($x1 + $x2) / 2}]
      set x1 [expr {$centre - $width / 2}]
      set x2 [expr {$x1 + $width}]
    } else {
      set centre [expr {($y1 + $y2) / 2}]
      set y1 [expr {$centre - $width / 2}]
      set y2 [expr {$y1 + $width}]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
    incr narrowed
    utl::info FLW 971 "Pin [$bterm getName] narrowed to [expr {$x2 - $x1}] x [expr {$y2 - $y1}] on [$layer getName]."
  }
}
utl::info FLW 972 "Narrowed $narrowed pins."
write_db $::env(RESULTS_DIR)/5_route.odb
