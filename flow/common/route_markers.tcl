# ============================================================================
# route_markers.tcl : reroute nets left with router markers
# ============================================================================
# The router can stay at a few markers on one net for dozens of iterations
# (three M3 spacing markers on one hold chain net of the partition, run 06).
# The flow stops it after a few iterations instead, destroys the wires of
# every signal net that a marker names and routes those nets again.

proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return $nets
}

# The report escapes the brackets of a net's name, the database may not
proc marker_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# The routed block as the router left it, so that the marker rounds can be
# taken again from here without a new route
if {[llength [marker_nets $report]] > 0} {
  write_db $::env(RESULTS_DIR)/5_2_route_markers.odb
}
for {set round 0} {$round < 3} {incr round} {
  set names [marker_nets $report]
  if {[llength $names] == 0} {
    break
  }
  utl::info FLW 961 "Marker round $round: rerouting [llength $names] nets: [join $names { }]"
  set held [expr {[info exists ::env(ROUTE_MARKERS_HELD)] && $::env(ROUTE_MARKERS_HELD)}]
  set found {}
  set missing {}
  foreach name $names {
    if {$held} {
      set net [marker_net $block $name]
      if {$net eq "NULL"} {
        utl::error FLW 962 "Marker net $name is not in the database."
      }
      lappend found [$net getName]
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        lappend missing $name
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The whole-die rounds look nets up by the report's name, which misses
  # every name with brackets (review R46), and those nets keep their wires.
  if {[llength $missing] > 0} {
    utl::warn FLW 963 "Marker round $round: [llength $missing] nets not found by name, left as routed: [join $missing { }]"
  }
  # Each round of the whole-die router costs 15 minutes an iteration at
  # the top, where ten markers of the cfg row gates' clock nets stayed
  # through the route's last stubborn iterations (run 11). With
  # ROUTE_MARKERS_HELD the named nets are routed alone, with every other
  # wire held (eco_route.tcl).
  if {[info exists ::env(ROUTE_MARKERS_HELD)] && $::env(ROUTE_MARKERS_HELD)} {
    if {[info procs route_held] eq ""} {
      source flow/common/eco_route.tcl
    }
    route_held $block $found $::env(RESULTS_DIR)/markers_held_$round \
      [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  } else {
    detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  }
}
