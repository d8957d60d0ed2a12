# ============================================================================
# flat_clocks.tcl : skew and insertion across the hierarchy
# ============================================================================
# Run in sta on the linked levels, func mode at the slow corner. Arrivals
# are nominal, midway between early and late, and count from the top's
# clock pins.

source scripts/flat_timing/read_flat.tcl

set failed 0

proc report {ok item {detail ""}} {
  global failed
  if {$ok} {
    puts "PASS $item"
  } else {
    puts "FAIL $item: $detail"
    set failed 1
  }
}

proc arrival {pin} {
  if {![llength [get_property $pin clocks]]} {
    return ""
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} {
    return ""
  }
  return [expr {0.5 * ($late + $early)}]
}

# Register clock pins of a clock, and where each sits
proc sinks {clock} {
  set found {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set name [get_full_name $pin]
    set place [expr {[regexp {^u_section([0-7])/} $name -> section] ? "u_section$section" : "top"}]
    lappend found [list $name $time $place]
  }
  if {[llength $unclocked]} {
    report 0 "$clock arrivals" "[llength $unclocked] register clock pins without one, [lrange $unclocked 0 3]"
  }
  return $found
}

proc describe {sinks} {
  set early [lindex [lsort -real -index 1 $sinks] 0]
  set late  [lindex [lsort -real -index 1 $sinks] end]
  return [list [expr {[lindex $late 1] - [lindex $early 1]}] [lindex $early 1] [lindex $late 1] \
            [lindex $early 0] [lindex $late 0]]
}

# ============================================================================
# Core clock
# ============================================================================
# The SRAM clock pins are scheduled early and are not registers, so they
# count for insertion only. The partitions' scheduled core_clk pins are not
# sinks in a flat netlist, and their registers are.
set memories {}
set memory_pins [dict create]
foreach cell [get_cells -hierarchical * -filter "ref_name == fakeram7_64x256"] {
  set pin [get_pins [get_full_name $cell]/clk]
  dict set memory_pins [get_full_name $pin] 1
  set time [arrival $pin]
  if {$time eq ""} {
    report 0 "arrival at [get_full_name $pin]" "no propagated core_clk"
    continue
  }
  lappend memories [list [get_full_name $pin] $time memory]
}
set core_sinks {}
set divider_sinks {}
foreach sink [sinks core_clk] {
  if {[dict exists $memory_pins [lindex $sink 0]]} continue
  if {[string match {u_clock_reset.divider_q*} [lindex $sink 0]]} {
    lappend divider_sinks $sink
  } else {
    lappend core_sinks $sink
  }
}
if {[llength $core_sinks] == 0} {
  report 0 "core_clk" "no register is clocked"
} else {
  lassign [describe $core_sinks] skew early late early_pin late_pin
  set counts {}
  foreach sink $core_sinks {
    dict incr counts [lindex $sink 2]
  }
  puts "core_clk sinks: [join [lmap {place count} $counts {format "%s %d" $place $count}] {, }]"

  # Spread by group: the top's registers, the root registers of
  # u_clock_reset, and each partition's registers through its pin
  set groups {}
  foreach sink $core_sinks {
    lassign $sink name time place
    if {$place eq "top" && [string match {u_clock_reset.*} $name]} {
      set place root
    }
    dict lappend groups $place $time
  }
  dict for {place times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "INFO core_clk group %-10s %6d sinks, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $place [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  report [expr {$skew <= 100.0}] \
    [format "core_clk skew across the hierarchy %.1f ps at %d unscheduled sinks, %.1f (%s) to %.1f (%s) (at most 100)" \
       $skew [llength $core_sinks] $early $early_pin $late $late_pin] "over the limit"

  lassign [describe [concat $core_sinks $memories]] - - latest - latest_pin
  report [expr {$latest <= 595.0 && [llength $memories] == 16}] \
    [format "core_clk insertion from the corner pin %.1f ps at %s, %d SRAM pins included (at most 595)" \
       $latest $latest_pin [llength $memories]] "over the limit, or SRAM pins missing"
  set all_times [lmap sink $core_sinks {lindex $sink 1}]
  puts [format "INFO core_clk register mean %.1f ps, latest register %.1f ps" \
          [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}] [tcl::mathfunc::max {*}$all_times]]

  # Partition registers against the top's, the aim of the partition offsets
  set top_times {}
  set section_times {}
  foreach sink $core_sinks {
    lassign $sink name time place
    if {$place eq "top"} {
      lappend top_times $time
    } else {
      dict lappend section_times $place $time
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  foreach section $sections {
    if {![dict exists $section_times u_section$section]} {
      report 0 "u_section$section core registers" "none clocked"
      continue
    }
    set times [dict get $section_times u_section$section]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "INFO u_section%d core registers: mean %.1f ps, %+.1f ps from the top's mean %.1f ps, %.1f to %.1f ps" \
            $section $mean [expr {$mean - $top_mean}] $top_mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# ============================================================================
# Configuration clock
# ============================================================================
set cfg_sinks [sinks cfg_clk]
if {[llength $cfg_sinks] == 0} {
  report 0 "cfg_clk" "no register is clocked"
} else {
  lassign [describe $cfg_sinks] skew early late - late_pin
  report [expr {$late <= 715.0}] \
    [format "cfg_clk insertion from the corner pin %.1f ps at %s, %d sinks, skew %.1f ps (at most 715)" \
       $late $late_pin [llength $cfg_sinks] $skew] "over the limit"

  # The divider register is a scheduled sink: its offset is planned so
  # that the cfg registers land on the top's core register mean, within
  # 15 ps as every scheduled pin.
  if {[llength $divider_sinks] != 1} {
    report 0 "divider register" "[llength $divider_sinks] core_clk sinks named u_clock_reset.divider_q*, expected 1"
  } elseif {![info exists top_mean]} {
    report 0 "divider register" "no top register mean"
  } else {
    set cfg_times [lmap sink $cfg_sinks {lindex $sink 1}]
    set cfg_mean [expr {[tcl::mathop::+ {*}$cfg_times] / [llength $cfg_times]}]
    set divider_time [lindex $divider_sinks 0 1]
    report [expr {abs($cfg_mean - $top_mean) <= 15.0}] \
      [format "divider register at %.1f ps (offset %.1f ps): cfg register mean %.1f ps, top core register mean %.1f ps, %+.1f ps apart (at most 15)" \
         $divider_time [expr {$divider_time - $top_mean}] $cfg_mean $top_mean [expr {$cfg_mean - $top_mean}]] \
      "the cfg registers are off the core register mean"
  }
}

# ============================================================================
# Lane clocks
# ============================================================================
foreach section $sections {
  foreach lane {tx_clk rx_clk} {
    set clock $lane$section
    set lane_sinks [sinks $clock]
    if {[llength $lane_sinks] == 0} {
      report 0 $clock "no register is clocked"
      continue
    }
    lassign [describe $lane_sinks] skew early late
    report [expr {$skew <= 80.0 && $late <= 350.0}] \
      [format "%s from the top's pin: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps (skew at most 80, insertion at most 350)" \
         $clock [llength $lane_sinks] $early $late $skew] "over the limit"
  }
}

# ============================================================================
# Verdict
# ============================================================================
if {$failed} {
  puts "flat clocks: FAIL"
  exit 1
}
puts "flat clocks: PASS"
