# ============================================================================
# eco_shorts.tcl : shorts left by the held routes
# ============================================================================
# The ECO and the final stage route their changed nets with every other
# routed net held as special wiring (flow/common/eco_route.tcl), and the
# router can end such a route with markers. This step checks the routed
# database with the router's own rule check (drt::check_drc) and repairs
# each short between two signal nets in up to three rounds, each followed
# by a new check; the stage stops with FLW-0893 when a short remains after
# the last round.
#
# A round routes again, held, the nets of every short and the nets that
# the last round's held route left with markers. Each round widens what the
# router may change, since a round that gave the router the same nets on
# the same guides would lay the same wires again:
#   round 0   the nets of the shorts, on their own guides;
#   round k>0 also every signal net with a wire shape within
#             k * SHORTS_NEAR_UM (1 um) of a short's box on the short's
#             layer or the layers next to it, and each rerouted net's
#             guides get, around every short of the round, one strip a
#             gcell row or column of each routing layer from M2 up, over
#             the short's box grown by k gcells, so that wires can step
#             aside into the next tracks and layers there.
# Only shorts are repaired. The check's other rule types are counted:
# of those, sign-off's routing check keeps only the corner spacing errors,
# which flow/msl_top/route_corners.tcl patches after this step.
#
# Each check after the first runs in a session of its own on the database
# written after the round's route, since a check in the session that made
# the first one reads the design as that first check did.
#
# Reads and writes $RESULTS_DIR/5_route.odb, or the database that
# ECO_SHORTS_DB names there (the final stage's); ECO_SPACING_OUTPUT names
# another output. The checks' reports are $REPORTS_DIR/5_6_shorts_ROUND.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/eco_route.tcl

set results $::env(RESULTS_DIR)
set input   $results/5_route.odb
set output  $results/5_route.odb
if {[info exists ::env(ECO_SHORTS_DB)]} {
  set input  $results/$::env(ECO_SHORTS_DB)
  set output $results/$::env(ECO_SHORTS_DB)
}
if {[info exists ::env(ECO_SPACING_OUTPUT)]} {
  set output $::env(ECO_SPACING_OUTPUT)
}
set near_um 1.0
if {[info exists ::env(SHORTS_NEAR_UM)]} {
  set near_um $::env(SHORTS_NEAR_UM)
}
# The width of the first round (0); a test on a small design sets 1 to
# take the wider rounds at once
set first_width 0
if {[info exists ::env(SHORTS_FIRST_ROUND)]} {
  set first_width $::env(SHORTS_FIRST_ROUND)
}
if {![file exists $input]} {
  utl::error FLW 896 "No routed database $input."
}
read_db $input
set block [ord::get_db_block]
set tech  [$block getTech]
set unit  [$block getDbUnitsPerMicron]

# A report's net name looked up as written, and with the brackets
# unescaped or escaped
proc report_net {block report name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 895 "Net $name of a rule error in $report is not in the database."
  }
  return $net
}

# Errors of a report of the given types (all types when none is given)
# that name two nets or more: {count names boxes}, with the names of their
# signal nets and, for each error, {layer x1 y1 x2 y2} in database units.
# An error without its box is an unparsed line, and stops the step.
proc report_errors {block report types} {
  set errors 0
  set names {}
  set boxes {}
  if {![file exists $report]} {
    return [list 0 {} {}]
  }
  set file [open $report]
  set text [read $file]
  close $file
  set unit [$block getDbUnitsPerMicron]
  foreach chunk [lrange [split [string map {"violation type: " "\x01"} $text] "\x01"] 1 end] {
    set type [string trim [lindex [split $chunk \n] 0]]
    if {[llength $types] && $type ni $types} continue
    if {![regexp {srcs:([^\n]*)} $chunk -> sources]} {
      utl::error FLW 897 "Unparsed error in $report: [string range $chunk 0 200]"
    }
    set nets [lmap source $sources { if {[regexp {^net:(.+)$} $source -> name]} { set name } else continue }]
    if {[llength $nets] < 2} continue
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
            $chunk -> x1 y1 x2 y2 layer]} {
      utl::error FLW 897 "Unparsed error box in $report: [string range $chunk 0 200]"
    }
    incr errors
    lappend boxes [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $unit)} }]]
    foreach name $nets {
      set net [report_net $block $report $name]
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      lappend names [$net getName]
    }
  }
  return [list $errors [lsort -unique $names] $boxes]
}

# Routing levels of the layer a box lies on and of the layers next to it
# (a cut layer's two metals)
proc near_levels {tech layer_name} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 897 "Unknown layer $layer_name in a rule error."
  }
  set level [$layer getRoutingLevel]
  if {$level == 0} {
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    set levels {}
    foreach metal [list $below $above] {
      if {$metal ne "NULL" && [$metal getRoutingLevel] > 0} {
        lappend levels [$metal getRoutingLevel]
      }
    }
    return $levels
  }
  return [list [expr {$level - 1}] $level [expr {$level + 1}]]
}

# Whether two boxes {x1 y1 x2 y2} overlap or touch
proc boxes_meet {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Signal nets, other than the given ones, with a wire shape within $near
# (database units) of one of the boxes on a near layer. The nets' guides
# choose the candidates, their wire shapes decide.
proc near_nets {block boxes near exclude} {
  set tech [$block getTech]
  set regions {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    lappend regions [list [near_levels $tech $layer] \
                       [list [expr {$x1 - $near}] [expr {$y1 - $near}] [expr {$x2 + $near}] [expr {$y2 + $near}]]]
  }
  # Guides are a gcell wide, so a guide near a region is one that meets
  # the region grown by a gcell.
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set gcell [expr {max([lindex $xs 1] - [lindex $xs 0], [lindex $ys 1] - [lindex $ys 0])}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[$net getName] in $exclude} continue
    set candidate 0
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      set g [list [expr {[$guide_box xMin] - $gcell}] [expr {[$guide_box yMin] - $gcell}] \
               [expr {[$guide_box xMax] + $gcell}] [expr {[$guide_box yMax] + $gcell}]]
      foreach region $regions {
        if {[boxes_meet $g [lindex $region 1]]} {
          set candidate 1
          break
        }
      }
      if {$candidate} break
    }
    if {!$candidate} continue
    set hit 0
    foreach shape [wire_shapes [$net getWire]] {
      set shape_box [lrange $shape end-3 end]
      if {[lindex $shape 0] eq "via"} {
        set via [lindex $shape 1]
        set levels {}
        foreach via_box [$via getBoxes] {
          set level [[$via_box getTechLayer] getRoutingLevel]
          if {$level > 0} {
            lappend levels $level
          }
        }
      } else {
        set levels [list [[lindex $shape 1] getRoutingLevel]]
      }
      foreach region $regions {
        lassign $region region_levels region_box
        if {![boxes_meet $shape_box $region_box]} continue
        foreach level $levels {
          if {$level in $region_levels} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# A short's box grown by $grow gcells and snapped to the gcell grid
proc patch_region {block box grow} {
  lassign $box layer x1 y1 x2 y2
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    utl::error FLW 898 "The block has no gcell grid for the guides around a short."
  }
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set die [$block getDieArea]
  return [list \
    [expr {max([$die xMin], $x0 + (($x1 - $x0) / $step_x - $grow) * $step_x)}] \
    [expr {max([$die yMin], $y0 + (($y1 - $y0) / $step_y - $grow) * $step_y)}] \
    [expr {min([$die xMax], $x0 + (($x2 - $x0) / $step_x + 1 + $grow) * $step_x)}] \
    [expr {min([$die yMax], $y0 + (($y2 - $y0) / $step_y + 1 + $grow) * $step_y)}]]
}

# Guide strips over a region, one gcell row or column of each routing
# layer from M2 up to the top level
proc patch_lines {block region top} {
  lassign $region x1 y1 x2 y2
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set tech [$block getTech]
  set lines {}
  for {set level 2} {$level <= $top} {incr level} {
    set routing [$tech findRoutingLayer $level]
    if {[$routing getDirection] eq "HORIZONTAL"} {
      for {set y $y1} {$y < $y2} {incr y $step_y} {
        lappend lines "$x1 $y $x2 [expr {min($y2, $y + $step_y)}] [$routing getName]"
      }
    } else {
      for {set x $x1} {$x < $x2} {incr x $step_x} {
        lappend lines "$x $y1 [expr {min($x2, $x + $step_x)}] $y2 [$routing getName]"
      }
    }
  }
  return $lines
}

# flow/common/eco_route.tcl's guide writer, with the strips around the
# round's shorts added to every net of the round when ::patch_grow > 0
rename write_net_guides write_net_guides_of_route
set patch_grow 0
set patch_boxes {}
set patched_nets 0
proc write_net_guides {block names path} {
  if {$::patch_grow == 0} {
    return [write_net_guides_of_route $block $names $path]
  }
  set tech [$block getTech]
  set max_level [$block getMaxRoutingLayer]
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
    set top 2
    foreach guide $guides {
      set box [$guide getBox]
      set top [expr {max($top, [[$guide getLayer] getRoutingLevel])}]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    # Only the strips of shorts whose grown box meets the net's guides, so
    # that the net's guides stay one connected region
    set patched 0
    foreach box $::patch_boxes {
      set region [patch_region $block $box $::patch_grow]
      set meets 0
      foreach guide $guides {
        set guide_box [$guide getBox]
        if {[boxes_meet $region [list [$guide_box xMin] [$guide_box yMin] [$guide_box xMax] [$guide_box yMax]]]} {
          set meets 1
          break
        }
      }
      if {!$meets} continue
      set level [lindex [near_levels $tech [lindex $box 0]] end]
      set patch_top [expr {min($max_level, max($top, $level))}]
      foreach line [patch_lines $block $region $patch_top] {
        puts $file $line
      }
      incr patched
    }
    incr ::patched_nets [expr {$patched > 0}]
    puts $file ")"
  }
  close $file
  return $missing
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter 10

set check_script $::env(REPORTS_DIR)/5_6_shorts_check.tcl
set file [open $check_script w]
puts $file {read_db $::env(SHORTS_INPUT)
drt::check_drc -output_file $::env(SHORTS_REPORT)}
close $file
set exe $::env(OPENROAD_EXE)
set shorts -1
set held_nets {}
for {set round 0} {$round <= 3} {incr round} {
  set report $::env(REPORTS_DIR)/5_6_shorts_$round.rpt
  set start [clock seconds]
  file delete -force $report
  if {$round == 0} {
    drt::check_drc -output_file $report
  } else {
    write_db $output
    set ::env(SHORTS_INPUT) $output
    set ::env(SHORTS_REPORT) $report
    set log $::env(REPORTS_DIR)/5_6_shorts_check_$round.log
    if {[catch {exec $exe -exit -no_init -no_splash -threads $::env(NUM_CORES) $check_script >& $log} message]} {
      utl::error FLW 810 "The rule check of round $round failed (log $log): $message"
    }
  }
  if {![file exists $report]} {
    utl::error FLW 811 "The rule check of round $round wrote no $report."
  }
  lassign [report_errors $block $report {Short}] shorts names boxes
  lassign [report_errors $block $report {{Corner Spacing}}] corners
  utl::info FLW 894 [format "Rule check %d: %d shorts between signal nets, on %d nets; %d corner spacing errors between signal nets; %d s." \
                       $round $shorts [llength $names] $corners [expr {[clock seconds] - $start}]]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    utl::info FLW 899 [format "Short on %s at (%.3f %.3f) to (%.3f %.3f) um." $layer \
                         [expr {double($x1) / $unit}] [expr {double($y1) / $unit}] \
                         [expr {double($x2) / $unit}] [expr {double($y2) / $unit}]]
  }
  if {$shorts == 0 || $round == 3} break
  set names [lsort -unique [concat $names $held_nets]]
  set width [expr {$round + $first_width}]
  set near {}
  if {$width > 0} {
    set near [near_nets $block $boxes [expr {round($width * $near_um * $unit)}] $names]
  }
  set ::patch_grow $width
  set ::patch_boxes $boxes
  utl::info FLW 892 [format "Short round %d: %d nets of the shorts and of the last markers, %d nets within %.1f um, guides grown by %d gcells around the shorts." \
                       $round [llength $names] [llength $near] [expr {$width * $near_um}] $width]
  set names [concat $names $near]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ::patched_nets 0
  route_held $block $names $results/shorts_held_$round $route_args
  if {$width > 0} {
    utl::info FLW 890 "Short round $round: guides of $::patched_nets of [llength $names] nets grown around the shorts."
  }
  # Nets that the held route leaves with markers of its own
  lassign [report_errors $block $::env(REPORTS_DIR)/5_route_drc.rpt {}] markers held_nets
  utl::info FLW 891 "Short round $round: $markers markers of the held route between two nets, on [llength $held_nets] nets."
}
write_db $output
if {$shorts != 0} {
  utl::error FLW 893 "$shorts shorts between signal nets remain after the rounds, see $report."
}
