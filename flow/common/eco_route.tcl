# ============================================================================
# eco_route.tcl : ECO route of the changed nets alone
# ============================================================================
# The detailed router walks the whole die in every iteration, however few
# nets an ECO changed (38.6 and 34.4 minutes for 54 nets on the routed top,
# run 09), and moves the wires of their neighbours as it goes. With
# ECO_ROUTE_HELD=1, route_changes calls route_held instead, and the edited
# block goes as a DEF to a scratch session. There every routed net that
# the ECO did not change becomes a special net, whose shapes the router
# can neither move nor rip up, and whatever lies farther than
# ECO_ROUTE_MARGIN (5 um) from the changed nets' guides is left out, so
# that the router's passes over the rest of the die are short.
# The changed nets are routed on the ECO session's guides, and their wires
# are copied back into the ECO session's database, which keeps its own
# rules, regions, groups and grid.

set ::eco_route_file [file normalize [info script]]

set ::wire_opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set ::wire_opcodes [set odb::dbWireDecoder_$name] $name
}

# Every signal net without a wire, new nets among them
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# A patch (RECT) is stored as four offsets from the point before it.
# dbWireDecoder::getRect takes references, which Tcl cannot pass, so the
# offsets are read from the wire's data.
proc patch_offsets {wire decoder} {
  set index [$decoder getJunctionId]
  if {([$wire getOpcode $index] & 0x1f) != 14} {
    utl::error FLW 922 "Unexpected wire data at a patch of [[$wire getNet] getName]."
  }
  return [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
}

# ----------------------------------------------------------------------------
# Scratch session
# ----------------------------------------------------------------------------
# Shapes of a wire: {layer LAYER x1 y1 x2 y2} for segments and patches,
# {via VIA x y x1 y1 x2 y2} for vias. dbWirePathItr gives the segments at
# their drawn width and extension and the vias, but leaves out the
# router's patches, which are read from the decoded wire.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY] {*}$box]
      } else {
        lappend shapes [list layer [$shape getTechLayer] {*}$box]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_RECT} continue
    lassign [$decoder getPoint] x y
    lassign [patch_offsets $wire $decoder] dx1 dy1 dx2 dy2
    lappend shapes [list layer [$decoder getLayer] \
                      [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $shapes
}

# The window is the set of one-micron bins within the margin of a changed
# net's guides. The scratch session keeps nothing outside it.
proc guide_window {block names margin} {
  set unit [$block getDbUnitsPerMicron]
  set window [dict create]
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set x [expr {([$box xMin] - $margin) / $unit}]} {$x <= ([$box xMax] + $margin) / $unit} {incr x} {
        for {set y [expr {([$box yMin] - $margin) / $unit}]} {$y <= ([$box yMax] + $margin) / $unit} {incr y} {
          dict set window $x,$y 1
        }
      }
    }
  }
  return $window
}

# Whether a box touches the window (any) or lies within it (all)
proc window_test {window unit test x1 y1 x2 y2} {
  for {set x [expr {$x1 / $unit}]} {$x <= $x2 / $unit} {incr x} {
    for {set y [expr {$y1 / $unit}]} {$y <= $y2 / $unit} {incr y} {
      if {[dict exists $window $x,$y] == ($test eq "any")} {
        return [expr {$test eq "any"}]
      }
    }
  }
  return [expr {$test ne "any"}]
}

# The router applies a non-default rule only to the nets that it routes.
# Each shape of a held net with such a rule is therefore widened by what
# the rule adds to the layer's spacing, so that new wires keep the rule's
# spacing from it.
proc rule_margins {net} {
  set margins [dict create]
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    return $margins
  }
  foreach layer [[[$net getBlock] getTech] getLayers] {
    set rule [$ndr getLayerRule $layer]
    if {$rule eq "NULL"} continue
    set extra [expr {[$rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} {
      dict set margins $layer $extra
    }
  }
  return $margins
}

# The net's shapes inside the window become special wires, and the net a
# special net, which the router neither routes nor moves.
proc hold_net {net window unit} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set margins [rule_margins $net]
  set kept 0
  foreach shape [wire_shapes $wire] {
    if {![window_test $window $unit any {*}[lrange $shape end-3 end]]} continue
    set boxes {}
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[dict exists $margins $layer]} {
          lappend boxes [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    } else {
      lappend boxes [lrange $shape 1 end]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set extra 0
      if {[dict exists $margins $layer]} {
        set extra [dict get $margins $layer]
      }
      odb::dbSBox_create $swire $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
        [expr {$x2 + $extra}] [expr {$y2 + $extra}] NONE
    }
    incr kept
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $kept
}

# Wires of the named nets as lists of encoder steps, one net a line. The
# router writes paths, points, vias, patches and rules only, so any other
# step is an error.
proc write_wires {block names path} {
  set file [open $path w]
  set decoder [odb::dbWireDecoder]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set steps {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch [dict get $::wire_opcodes $opcode] {
        PATH {
          lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        }
        RULE {
          set rule [$decoder getRule]
          lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
        }
        POINT {
          lappend steps [list point {*}[$decoder getPoint]]
        }
        POINT_EXT {
          lappend steps [list point_ext {*}[$decoder getPoint_ext]]
        }
        TECH_VIA {
          lappend steps [list tech_via [[$decoder getTechVia] getName]]
        }
        VIA {
          set via [$decoder getVia]
          set boxes {}
          foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] \
                             [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          lappend steps [list via [$via getName] $boxes]
        }
        RECT {
          lappend steps [list rect {*}[patch_offsets $wire $decoder]]
        }
        default {
          utl::error FLW 923 "Wire of $name holds a [dict get $::wire_opcodes $opcode] step."
        }
      }
    }
    puts $file [list $name $steps]
    incr count
  }
  close $file
  return $count
}

# Runs in the scratch session on the files that route_held wrote to
# $folder. The marker line at the end tells route_held that it finished.
proc scratch_route {folder layers margin route_args} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_def $folder/edited.def
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  lassign $layers signal_bottom signal_top clock_bottom clock_top
  set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

  set file [open $folder/changed.nets]
  set changed [read $file]
  close $file
  set changed_set [dict create]
  foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 924 "Changed net $name is not in the scratch DEF."
    }
    dict set changed_set $name 1
  }
  read_guides $folder/changed.guide
  set window [guide_window $block $changed [expr {round($margin * $unit)}]]

  # Supply wiring outside the window
  set dropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![window_test $window $unit any [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          odb::dbSBox_destroy $box
          incr dropped
        }
      }
    }
  }

  # Hold every other routed net
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[dict exists $changed_set [$net getName]]} {
      utl::error FLW 924 "Changed net [$net getName] has a wire in the scratch DEF."
    }
    incr shapes [hold_net $net $window $unit]
    incr held
  }

  # Cells outside the window, unless on a changed net
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[window_test $window $unit any [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set on_changed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $changed_set [$net getName]]} {
        set on_changed 1
        break
      }
    }
    if {!$on_changed} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  utl::info FLW 926 [format "%d routed nets held as %d special shapes in a window of %d um2, %d cells and %d supply shapes outside it removed, %d changed nets to route." \
                       $held $shapes [dict size $window] $removed $dropped [llength $changed]]

  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $folder/maze.log \
    {*}$route_args -verbose 1

  # The new wires must keep a micron inside the window, since the router
  # saw nothing beyond it.
  set outside 0
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      lassign [lrange $shape end-3 end] x1 y1 x2 y2
      if {![window_test $window $unit all [expr {$x1 - $unit}] [expr {$y1 - $unit}] \
              [expr {$x2 + $unit}] [expr {$y2 + $unit}]]} {
        incr outside
      }
    }
  }
  if {$outside > 0} {
    utl::error FLW 929 "$outside shapes of changed nets lie within a micron of the window's edge: widen ECO_ROUTE_MARGIN ($margin um)."
  }

  set written [write_wires $block $changed $folder/changed.wires]
  utl::info FLW 927 "Held route finished: wires of $written changed nets written."
}

# ----------------------------------------------------------------------------
# ECO session
# ----------------------------------------------------------------------------
# Guides of the named nets in the format of write_guides
proc write_net_guides {block names path} {
  set file [open $path w]
  set missing {}
  foreach name $names {
    set net [$block findNet $name]
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        lappend missing $name
      }
      continue
    }
    puts $file $name
    puts $file "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $file ")"
  }
  close $file
  return $missing
}

proc rebuild_wires {block path} {
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  set count 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      utl::error FLW 928 "Changed net $name is missing or already routed in the ECO database."
    }
    $encoder begin [odb::dbWire_create $net]
    set count_steps [llength $steps]
    for {set index 0} {$index < $count_steps} {incr index} {
      set step [lindex $steps $index]
      switch [lindex $step 0] {
        path {
          lassign $step kind layer_name type
          set layer [$tech findLayer $layer_name]
          set next [lindex $steps [expr {$index + 1}]]
          if {[lindex $next 0] eq "rule"} {
            lassign $next kind rule_name rule_layer
            set ndr [$block findNonDefaultRule $rule_name]
            if {$ndr eq "NULL"} {
              set ndr [$tech findNonDefaultRule $rule_name]
            }
            $encoder newPath $layer $type [$ndr getLayerRule [$tech findLayer $rule_layer]]
            incr index
          } else {
            $encoder newPath $layer $type
          }
        }
        point {
          $encoder addPoint {*}[lrange $step 1 2]
        }
        point_ext {
          $encoder addPoint {*}[lrange $step 1 3]
        }
        tech_via {
          $encoder addTechVia [$tech findVia [lindex $step 1]]
        }
        via {
          lassign $step kind via_name boxes
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            set via [odb::dbVia_create $block $via_name]
            foreach box $boxes {
              lassign $box layer_name x1 y1 x2 y2
              odb::dbBox_create $via [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
            }
          }
          $encoder addVia $via
        }
        rect {
          $encoder addRect {*}[lrange $step 1 4]
        }
        default {
          utl::error FLW 923 "Wire of $name holds a [lindex $step 0] step."
        }
      }
    }
    $encoder end
    incr count
  }
  close $file
  return $count
}

# Markers in the router's report, and those that name a changed net
proc count_markers {report names} {
  set total 0
  set on_changed 0
  if {![file exists $report]} {
    return [list 0 0]
  }
  set changed [dict create]
  foreach name $names {
    dict set changed $name 1
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr total
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed $name]} {
          incr on_changed
          break
        }
      }
    }
  }
  close $file
  return [list $total $on_changed]
}

proc route_held {block nets output_dir route_args} {
  file delete -force $output_dir
  file mkdir $output_dir
  set file [open $output_dir/changed.nets w]
  puts $file $nets
  close $file
  set missing [write_net_guides $block $nets $output_dir/changed.guide]
  if {[llength $missing] > 0} {
    utl::error FLW 930 "[llength $missing] changed nets have no guides: [lrange $missing 0 9]"
  }
  write_def $output_dir/edited.def

  # Routing layers as the flow set them, the signal layers for clock nets
  # where no clock layers were set
  set tech [[$block getDataBase] getTech]
  set levels [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
  if {[$block getMinLayerForClock] > 0 && [$block getMaxLayerForClock] > 0} {
    lappend levels [$block getMinLayerForClock] [$block getMaxLayerForClock]
  } else {
    lappend levels {*}$levels
  }
  set layers [lmap level $levels { [$tech findRoutingLayer $level] getName }]
  set script $output_dir/route.tcl
  set file [open $script w]
  puts $file [list source $::eco_route_file]
  set margin 5
  if {[info exists ::env(ECO_ROUTE_MARGIN)]} {
    set margin $::env(ECO_ROUTE_MARGIN)
  }
  puts $file [list scratch_route $output_dir $layers $margin $route_args]
  close $file

  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  set log $output_dir/route.log
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  file delete -force $report
  set start [clock milliseconds]
  if {[catch {exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >& $log} message]} {
    utl::error FLW 925 "Scratch route failed ($message), see $log."
  }
  set file [open $log]
  set lines [split [string trimright [read $file]] \n]
  close $file
  if {![string match {*FLW-0927*Held route finished*} [lindex $lines end]]} {
    utl::error FLW 925 "Scratch route ended without its last line, see $log."
  }
  foreach line [lsearch -all -inline -regexp $lines {DRT-0199|FLW-0926}] {
    puts "scratch: $line"
  }

  set rebuilt [rebuild_wires $block $output_dir/changed.wires]
  lassign [count_markers $report $nets] markers on_changed
  utl::info FLW 940 [format "Held route of %d changed nets: %d wires copied back after %.1f s, %d markers (%d on changed nets) in %s, log %s." \
                       [llength $nets] $rebuilt [expr {([clock milliseconds] - $start) / 1000.0}] \
                       $markers $on_changed $report $log]
}
