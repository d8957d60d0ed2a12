# ============================================================================
# shorts_inject.tcl : a routed database with a short, for the shorts step
# ============================================================================
# Reads $RESULTS_DIR/5_route.odb and writes $RESULTS_DIR/$SHORTS_CASE.odb.
#   SHORTS_CASE=wire  a piece of M2 added to one net's wire over another
#                     net's M2 segment: a short that routing both nets
#                     again removes.
#   SHORTS_CASE=blocked  a cell's pins under an M2 shape of another net,
#                     made special: a short that no route of the cell's
#                     nets removes.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set tech  [$block getTech]
source flow/common/eco_route.tcl

# Signal nets with a wire, in name order
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  lappend nets $net
}
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]

switch $::env(SHORTS_CASE) {
  wire {
    # The first M2 segment of a net, laid again as part of the net before it
    set m2 [$tech findLayer M2]
    set victim ""
    foreach net [lrange $nets 1 end] {
      foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "layer" && [lindex $shape 1] eq $m2} {
          lassign [lrange $shape 2 end] x1 y1 x2 y2
          if {$x2 - $x1 >= 4 * ($y2 - $y1)} {
            set victim $net
            break
          }
        }
      }
      if {$victim ne ""} break
    }
    if {$victim eq ""} {
      utl::error FLW 950 "No horizontal M2 segment found."
    }
    set aggressor [lindex $nets [expr {[lsearch $nets $victim] - 1}]]
    set y [expr {($y1 + $y2) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$aggressor getWire]
    $encoder newPath $m2 ROUTED
    $encoder addPoint $x1 $y
    $encoder addPoint $x2 $y
    $encoder end
    utl::info FLW 951 [format "Net %s gets an M2 piece over net %s from (%d %d) to (%d %d)." \
                         [$aggressor getName] [$victim getName] $x1 $y $x2 $y]
  }
  blocked {
    # A cell's signal pins under an M2 shape of another net made special,
    # which the step does not route again: the route to the pins must
    # cross it whatever the round.
    set cell ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [regexp {TAP|FILL|DECAP} [$master getName]]} continue
      set signal 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [[$iterm getNet] getWire] ne "NULL"} {
          incr signal
        }
      }
      if {$signal >= 2} {
        set cell $inst
        break
      }
    }
    if {$cell eq ""} {
      utl::error FLW 950 "No cell with two routed signal pins found."
    }
    set own {}
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend own [$iterm getNet]
      }
    }
    set blocker ""
    foreach net $nets {
      if {$net ni $own} {
        set blocker $net
        break
      }
    }
    set box [$cell getBBox]
    odb::dbWire_destroy [$blocker getWire]
    $blocker setSpecial
    set swire [odb::dbSWire_create $blocker ROUTED]
    set y1 [expr {[$box yMin] + 60}]
    set y2 [expr {[$box yMax] - 60}]
    odb::dbSBox_create $swire [$tech findLayer M2] [$box xMin] $y1 [$box xMax] $y2 NONE
    utl::info FLW 952 [format "Net %s made special with an M2 shape over cell %s from (%d %d) to (%d %d)." \
                         [$blocker getName] [$cell getName] [$box xMin] $y1 [$box xMax] $y2]
  }
  default {
    utl::error FLW 953 "Unknown SHORTS_CASE $::env(SHORTS_CASE)."
  }
}
write_db $::env(RESULTS_DIR)/$::env(SHORTS_CASE).odb
