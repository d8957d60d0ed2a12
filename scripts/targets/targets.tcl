# ============================================================================
# targets.tcl : clock, cell and floorplan targets of one level
# ============================================================================
# Run in openroad from the project root, one mode and corner a session.
# Only the clock-path slew is judged in every session, the rest in func at
# the slow corner. scripts/targets.mk sets the environment.

set level  $::env(TARGETS_LEVEL)
set mode   $::env(TARGETS_MODE)
set corner $::env(TARGETS_CORNER)
set main   [expr {$mode eq "func" && $corner eq "slow"}]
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

proc need_file {path} {
  if {![file readable $path]} {
    report 0 "input $path" "missing"
    puts "targets $::level $::mode $::corner: FAIL"
    exit 1
  }
  return $path
}

# Fill, taps and decaps have no signal pins and are left out of the counts.
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Nominal arrival of a clock pin, midway between early and late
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

# ============================================================================
# Clock-path slew limits
# ============================================================================
# A session that judges only the clock-path slew ends here when its mode's
# SDC sets no limit on clock paths.
set sdc [need_file flow/$level/constraints/$mode.sdc]
set file [open $sdc]
set text [read $file]
close $file
set commands {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*set_max_transition\M} $command] && [string match *-clock_path* $command]} {
    lappend commands [string trim $command]
  }
  set command ""
}
if {!$main && ![llength $commands]} {
  puts "N/A clock-path slew, $mode at $corner: $sdc sets no set_max_transition -clock_path"
  puts "targets $level $mode $corner: PASS"
  exit 0
}

# ============================================================================
# Database, libraries and parasitics
# ============================================================================
define_corners $corner
foreach library $::env(TARGETS_LIBS) {
  read_liberty -corner $corner [need_file $library]
}
read_db [need_file $::env(TARGETS_DB)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  report 0 "design name" "the database holds [$block getName], not $level"
}

# Without extracted parasitics the tree is timed on placement estimates, as
# the flow does before routing. Clock wires are then taken on M5, where the
# tree step routes them.
if {$::env(TARGETS_SPEF) ne ""} {
  read_spef -corner $corner [need_file $::env(TARGETS_SPEF)]
  puts "note: parasitics from $::env(TARGETS_SPEF)"
} else {
  source [need_file $::env(TARGETS_RC)]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Cells
# ============================================================================
proc cell_area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cells      {}
set macros     {}
set cell_area  0.0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[physical_only $master]} continue
  lappend cells $inst
  set cell_area [expr {$cell_area + [cell_area_of $master]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}

if {$main} {
  # ----------------------------------------------------------------------------
  # Hold buffers
  # ----------------------------------------------------------------------------
  # Hold repair is counted by what it leaves in the layout, not by the
  # names that its steps give. No step repairs hold before the placed
  # database is written, so a buffer or delay cell that is not in it
  # counts, whichever later step added it. A delay cell (HB) counts
  # wherever it came from, since the platform keeps synthesis and repair
  # off every *xp* cell. Left out are the cells shown to be of another
  # kind: those driven from a clock net, the buffers that the resizer
  # names after its design and setup repair moves, and the top's slew
  # buffers (again_slew_<N>) and clock-gate enable buffers
  # (eco_gate_enable_<N>). A buffer of a new step therefore counts as hold
  # until it is shown to be otherwise.
  #
  # The count is high by a buffer that a later step adds for another
  # reason under a name of its own, and low by a hold repair that reuses a
  # cell of the placed database other than as a delay cell, uses inverter
  # pairs or takes its input from a net that also reaches a clock pin.

  # Cells of the placed database
  set placed_path [need_file $::env(TARGETS_PLACED_DB)]
  if {[file mtime $placed_path] > [file mtime $::env(TARGETS_DB)]} {
    report 0 "placed database $placed_path" "newer than $::env(TARGETS_DB)"
  }
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db $placed_path
  set placed_block [[$placed_db getChip] getBlock]
  if {[$placed_block getName] ne $level} {
    report 0 "placed database $placed_path" "holds [$placed_block getName], not $level"
  }
  set placed [dict create]
  foreach inst [$placed_block getInsts] {
    dict set placed [$inst getName] 1
  }

  # Liberty buffer function and clock pins of each master
  set master_facts [dict create]
  proc facts {master} {
    global master_facts
    set name [$master getName]
    if {![dict exists $master_facts $name]} {
      set buffer 0
      set clock_pins {}
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$cell ne ""} {
        set buffer [get_property $cell is_buffer]
        foreach pin [get_lib_pins -of_objects $cell] {
          if {[get_property $pin is_clock]} {
            lappend clock_pins [get_name $pin]
          }
        }
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          lappend clock_pins [$mterm getName]
        }
      }
      dict set master_facts $name [list $buffer [lsort -unique $clock_pins]]
    }
    return [dict get $master_facts $name]
  }

  # Clock nets are those marked so and every net that reaches a clock pin
  # backwards through combinational cells. The walk is structural, so that
  # the scan clock's branches count in func mode as well. It leaves out the
  # inputs that case analysis holds, so that a clock mux's select, which
  # the port's own hold stages delay, stays data.
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  foreach inst [$block getInsts] {
    foreach pin_name [lindex [facts [$inst getMaster]] 1] {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set clock_nets [dict create]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [llength [lindex [facts [$inst getMaster]] 1]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
      lappend pending [$iterm getNet]
    }
  }

  # Buffers added after placement, by kind
  set delay_cell {^HB[0-9]xp67_}
  set other_kinds {
    {^(wire|fanout|load_slew|max_cap|gain|rebuffer|split|clone)[0-9]+$} "resizer repair"
    {^again_slew_[0-9]+$}                                                "slew buffers"
    {^eco_gate_enable_[0-9]+$}                                           "enable buffers"
  }
  set hold_area  0.0
  set hold_count 0
  set hold_names [dict create]
  set other      [dict create]
  proc tally {table_name key area} {
    upvar $table_name table
    lassign [expr {[dict exists $table $key] ? [dict get $table $key] : {0 0.0}}] count total
    dict set table $key [list [incr count] [expr {$total + $area}]]
  }
  foreach inst $cells {
    set master [$inst getMaster]
    if {![lindex [facts $master] 0]} continue
    set name [$inst getName]
    if {[dict exists $placed $name] && ![regexp $delay_cell [$master getName]]} continue
    set area [cell_area_of $master]
    set kind ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [$iterm getNet]]} {
          set kind "clock nets"
        }
        break
      }
    }
    foreach {pattern label} $other_kinds {
      if {$kind eq "" && [regexp $pattern $name]} {
        set kind $label
      }
    }
    if {$kind ne ""} {
      tally other $kind $area
      continue
    }
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    tally hold_names [regsub -all {[0-9]+} $name N] $area
  }

  set hold_limit [dict get {msl_section 8.0 msl_top 10.0} $level]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  report [expr {$hold_share < $hold_limit}] \
    [format "hold buffers %d cells, %.1f of %.1f um2, %.2f%% of cell area (under %.0f%%)" \
       $hold_count $hold_area $cell_area $hold_share $hold_limit] "over the limit"
  foreach {label table} [list "hold buffers by name" $hold_names "not counted, added after placement" $other] {
    set rows {}
    dict for {key entry} $table {
      lappend rows [list $key {*}$entry]
    }
    set entries {}
    foreach row [lsort -index 1 -integer -decreasing $rows] {
      lappend entries [format "%s %d (%.1f um2)" {*}$row]
    }
    if {[llength $entries] > 12} {
      set entries [concat [lrange $entries 0 11] [list "[expr {[llength $entries] - 12}] more names"]]
    }
    puts "note: $label: [expr {[llength $entries] ? [join $entries {, }] : {none}}]"
  }

  # ----------------------------------------------------------------------------
  # Threshold mix
  # ----------------------------------------------------------------------------
  set slvt_share [expr {100.0 * $slvt_count / [llength $cells]}]
  report [expr {$slvt_share <= 28.0}] \
    [format "SLVT %d of %d cells, %.1f%% (at most 28%%)" $slvt_count [llength $cells] $slvt_share] \
    "over the limit"
}

# ============================================================================
# Floorplan
# ============================================================================
if {$main && $level eq "msl_section"} {
  # Cells over core area, on the database as the floorplan left it
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db [need_file $::env(TARGETS_FLOORPLAN_DB)]
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set floorplan_area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set floorplan_area [expr {$floorplan_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$floorplan_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $floorplan_area / $core_area}]
  report [expr {abs($utilization - 58.0) <= 2.0}] \
    [format "starting utilization %.1f%% (%.0f of %.0f um2, 58%% +/- 2)" $utilization $floorplan_area $core_area] \
    "off the plan"
}

if {$main && $level eq "msl_top"} {
  # Gap to the nearest macro on each side whose extent overlaps
  set widest 0.0
  set channels 0
  foreach macro $macros {
    set box [$macro getBBox]
    foreach side {west east south north} {
      set gap ""
      foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        switch $side {
          west  { set overlap [expr {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]}]
                  set distance [expr {[$box xMin] - [$other_box xMax]}] }
          east  { set overlap [expr {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]}]
                  set distance [expr {[$other_box xMin] - [$box xMax]}] }
          south { set overlap [expr {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]}]
                  set distance [expr {[$box yMin] - [$other_box yMax]}] }
          north { set overlap [expr {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]}]
                  set distance [expr {[$other_box yMin] - [$box yMax]}] }
        }
        if {$overlap && $distance >= 0 && ($gap eq "" || $distance < $gap)} {
          set gap $distance
          set neighbour [$other getName]
        }
      }
      if {$gap eq ""} continue
      set gap [expr {double($gap) / $dbu}]
      set widest [expr {max($widest, $gap)}]
      incr channels
      if {$gap > 12.0} {
        report 0 [format "channel %s of %s to %s %.2f um" $side [$macro getName] $neighbour $gap] "over 12 um"
      }
    }
  }
  report [expr {$channels > 0 && $widest <= 12.0}] \
    [format "channels: widest of %d gaps between %d macros %.2f um (at most 12 um)" \
       $channels [llength $macros] $widest] "see above"
}

# ============================================================================
# Clock tree of the level
# ============================================================================
# Sinks are register clock pins. Clock gates and the SRAM and partition
# clock pins are not among them.
set macro_masters {}
foreach macro $macros {
  lappend macro_masters [[$macro getMaster] getName]
}

proc sinks {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} continue
    lappend pins $pin
  }
  return $pins
}

proc spread {pins} {
  set times {}
  set unclocked {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend times $time
  }
  if {[llength $unclocked]} {
    report 0 "clock arrivals" "[llength $unclocked] register clock pins without one, [lrange $unclocked 0 3]"
  }
  if {![llength $times]} {
    return {}
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $high $mean]
}

if {$main} {
  foreach {clock limit} [dict get {
      msl_section {core_clk {} tx_clk 80.0 rx_clk 80.0}
      msl_top     {core_clk {} cfg_clk {}}
    } $level] {
    set measured [spread [sinks $clock]]
    if {![llength $measured]} {
      report 0 "$clock tree" "no register is clocked through a built tree"
      continue
    }
    lassign $measured count low high mean
    set skew [expr {$high - $low}]
    set line [format "%s at %d sinks: insertion %.1f to %.1f ps, skew %.1f ps" $clock $count $low $high $skew]
    if {$limit eq ""} {
      puts "INFO $line (judged flat, across the hierarchy)"
      continue
    }
    # A lane clock of the partition is judged here, and again from the
    # top's pin once the levels are joined.
    report [expr {$skew <= $limit && $high <= 350.0}] "$line (skew at most $limit, insertion at most 350)" \
      "over the limit"
  }
}

# ============================================================================
# Skew schedule
# ============================================================================
# Offsets count from the mean arrival of the top's core registers. The
# planned ones are those the flow used: the SRAM offset set in the schedule
# script and the partition's insertion from its timing views.
if {$main && $level eq "msl_top"} {
  set file [open [need_file flow/msl_top/clock_schedule.tcl]]
  set schedule [read $file]
  close $file
  set sram_offset ""
  foreach side {tx rx} {
    if {![regexp -line "^\\s*set\\s+sram_offset\\($side\\)\\s+(\[0-9.\]+)\\s*\$" $schedule -> side_offset($side)]} {
      report 0 "SRAM offset" "no 'set sram_offset($side)' line in flow/msl_top/clock_schedule.tcl"
    }
  }
  if {[info exists side_offset(tx)] && [info exists side_offset(rx)]} {
    set sram_offset [list $side_offset(tx) $side_offset(rx)]
  }
  set partition_offset ""
  set insertion_file $::env(TARGETS_SECTION_INSERTION)
  set lines {}
  if {[file readable $insertion_file]} {
    set file [open $insertion_file]
    set lines [split [read $file] \n]
    close $file
  }
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+([0-9.]+)$} $line -> clock value]} {
      report 0 "insertion file line '$line'" "not understood"
      continue
    }
    if {$clock eq "core_clk"} {
      set partition_offset $value
    }
  }
  if {$partition_offset eq ""} {
    report 0 "partition offset" "no core_clk line in $insertion_file"
  }

  set register_mean [lindex [spread [sinks core_clk]] 3]
  if {$register_mean eq ""} {
    report 0 "scheduled pins" "no register mean, the tree is not built"
  } elseif {$sram_offset ne "" && $partition_offset ne ""} {
    puts [format "register mean %.1f ps, planned offsets: transmit SRAM -%.1f ps, receive SRAM -%.1f ps, partition -%.1f ps" \
            $register_mean {*}$sram_offset $partition_offset]
    puts [format "%-40s %9s %9s %9s %7s" pin arrival offset planned error]
    set worst 0.0
    set count 0
    foreach macro $macros {
      switch [[$macro getMaster] getName] {
        fakeram7_64x256 {
          set pin_name clk
          set planned [expr {-[lindex $sram_offset [string match u_rx_* [$macro getName]]]}]
        }
        msl_section     { set pin_name core_clk; set planned [expr {-$partition_offset}] }
        default         { continue }
      }
      set pin  [get_pins "[$macro getName]/$pin_name"]
      set time [arrival $pin]
      if {$time eq ""} {
        report 0 "[get_full_name $pin]" "no propagated clock"
        continue
      }
      set offset [expr {$time - $register_mean}]
      set error  [expr {$offset - $planned}]
      set worst  [expr {max($worst, abs($error))}]
      incr count
      puts [format "%-40s %9.1f %9.1f %9.1f %7.1f" [get_full_name $pin] $time $offset $planned $error]
    }
    report [expr {$count == 24 && $worst <= 15.0}] \
      [format "scheduled pins: %d of 24 clocked, worst %.1f ps from plan (at most 15)" $count $worst] \
      "off the schedule"
  }
}

# ============================================================================
# Clock-path slew
# ============================================================================
# Judged where the mode's SDC limits the slew on clock paths. Every pin of
# the tree is walked from the clock sources through buffers, gates and muxes
# to the clock pins of registers and macros.
if {![llength $commands]} {
  puts "N/A clock-path slew, $mode at $corner: $sdc sets no set_max_transition -clock_path"
} else {
  set limits {}
  foreach command $commands {
    set words [uplevel #0 [list subst $command]]
    set value ""
    set objects {}
    foreach word [lrange $words 1 end] {
      if {$word in {-clock_path -rise -fall}} continue
      if {$value eq "" && [string is double -strict $word]} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
    set names {}
    foreach object $objects {
      if {[catch {get_name $object} name] || [get_clocks -quiet $name] eq ""} {
        set names {}
        break
      }
      lappend names $name
    }
    if {$value eq "" || ![llength $names]} {
      report 0 "clock-path slew limit '$command'" "not understood"
      continue
    }
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }

  dict for {clock_name limit} $limits {
    # The timer finds no net of a port, so a port's net comes from the
    # database.
    set pending {}
    foreach source [get_property [get_clocks $clock_name] sources] {
      set name [get_full_name $source]
      if {[llength [get_ports -quiet $name]]} {
        lappend pending [get_nets [[[$block findBTerm $name] getNet] getName]]
      } else {
        lappend pending [get_nets -of_objects $source]
      }
    }
    set seen {}
    set worst 0.0
    set worst_pin ""
    set count 0
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || $net eq ""} continue
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![sta::is_clock $pin]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr count
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {[get_property $pin direction] ne "input"} continue
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            lappend pending [get_nets -of_objects $output]
          }
        }
      }
    }
    report [expr {$count > 0 && $worst <= $limit}] \
      [format "clock-path slew %s %s at %s: %d pins, worst %.1f ps at %s (at most %s)" \
         $clock_name $mode $corner $count $worst $worst_pin $limit] "over the limit"
  }
}

# ============================================================================
# Verdict
# ============================================================================
if {$failed} {
  puts "targets $level $mode $corner: FAIL"
  exit 1
}
puts "targets $level $mode $corner: PASS"
