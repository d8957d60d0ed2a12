# ============================================================================
# clock_schedule.tcl : macro clock trunk and skew schedule
# ============================================================================
# Offsets are set at the slow corner against the mean arrival of the top's
# core registers: partition core_clk pins early by the partition's own
# insertion, SRAM clock pins early by 60 ps.

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The path iterator reads stale arrivals after an edit, so timing is
# updated first.
proc arrival {iterm} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk slow]} {
    utl::error FLW 944 "[pin_name $iterm] has no core_clk arrival at the slow corner: $times"
  }
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}

proc mean_arrival {} {
  return [mean_clock_arrival core_clk slow]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
               [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}

# insert_buffer stops with EST-0104 once parasitics are estimated, so the
# buffers are made in the database. The new buffer drives the given loads
# from their net. Its output net takes a name of its own, since Verilog
# allows no net and cell of one name.
proc add_buffer {master_name loads location name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [[lindex $loads 0] getNet]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_out]
  $new_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  return $inst
}

# Delay stages ahead of the loads until the measured time reaches the
# target. The first stage gives the step, which sizes the rest, so that the
# whole design is timed only a few times.
proc pad {loads target label location measure {master BUFx2_ASAP7_75t_L}} {
  set before [{*}$measure]
  set step 15.0
  set count 0
  while {$before < $target - 4.0 && $count < 40} {
    set stages [expr {$count == 0 ? 1 : max(1, int(($target - $before) / $step))}]
    for {set i 0} {$i < $stages} {incr i} {
      set buffer [add_buffer $master $loads $location ${label}_$count]
      set loads [list [$buffer findITerm A]]
      incr count
    }
    estimate_parasitics -placement
    set after [{*}$measure]
    set step [expr {max(5.0, ($after - $before) / $stages)}]
    set before $after
  }
  return $before
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
set root_net [[[$block findInst clock_root] findITerm Y] getNet]

set partition_top 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name terminal
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $terminal]
  $iterm connect $root_net
  if {[regexp {^u_section([0-7])$} $inst_name -> column]} {
    set partition_pin($column) $iterm
    set partition_top [expr {max($partition_top, double([[$inst getBBox] yMax]) / $dbu)}]
  } elseif {[regexp {^u_(tx|rx)_buffer([0-7])\.} $inst_name -> side column]} {
    set sram_pin($column,$side) $iterm
  }
}
set trunk_y [expr {$partition_top + 3.0}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From the root down the west band to the channel above the partitions, and
# then one BUFx12f a column, each driving the next and its own column's pins.
set all_pins {}
for {set column 0} {$column < 8} {incr column} {
  lappend all_pins $partition_pin($column) $sram_pin($column,tx) $sram_pin($column,rx)
}
set root_location [centre [[$block findInst clock_root] findITerm Y]]
set west_x [lindex $root_location 0]
set middle_y [expr {0.5 * ([lindex $root_location 1] + $trunk_y)}]
add_buffer BUFx12f_ASAP7_75t_L $all_pins [list $west_x $middle_y] clock_trunk_west
add_buffer BUFx12f_ASAP7_75t_L $all_pins [list $west_x $trunk_y] clock_trunk_corner

for {set column 0} {$column < 8} {incr column} {
  set loads {}
  for {set later $column} {$later < 8} {incr later} {
    lappend loads $partition_pin($later) $sram_pin($later,tx) $sram_pin($later,rx)
  }
  add_buffer BUFx12f_ASAP7_75t_L $loads [list [lindex [centre $partition_pin($column)] 0] $trunk_y] \
    clock_trunk_$column
}

# The SRAM pins lie 50 and 100 um north of the trunk: each gets a driver
# beside it, in the pin channel.
for {set column 0} {$column < 8} {incr column} {
  foreach side {tx rx} {
    set location [centre $sram_pin($column,$side)]
    lset location 0 [expr {[lindex $location 0] - 2.0}]
    set sram_at($column,$side) $location
    add_buffer BUFx4_ASAP7_75t_L [list $sram_pin($column,$side)] $location clock_sram_${side}_$column
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
set section_insertion {}
set file [open $::env(SECTION_INSERTION)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set section_insertion {*}$line
  }
}
close $file
set partition_offset [dict get $section_insertion core_clk]
set sram_offset      60.0

set register_mean [mean_arrival]
set latest_tap 0.0
for {set column 0} {$column < 8} {incr column} {
  set latest_tap [expr {max($latest_tap, [arrival $partition_pin($column)])}]
}
set partition_target [expr {max($latest_tap + 10.0, $register_mean - $partition_offset)}]
set register_target  [expr {$partition_target + $partition_offset}]
utl::info FLW 943 [format "Registers at %.1f ps, latest partition tap %.1f ps, partition insertion %.1f ps: registers go to %.1f ps." \
                     $register_mean $latest_tap $partition_offset $register_target]

# Register tree: delay stages between the root mux and the tree's root
# buffer, so that the latest partition tap still leads by the partition's
# insertion.
set roots {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clock_trunk_west"} {
    lappend roots $iterm
  }
}
pad $roots $register_target clock_delay $root_location mean_arrival BUFx4_ASAP7_75t_L
set register_mean [mean_arrival]

# Partition and SRAM pins
for {set column 0} {$column < 8} {incr column} {
  set location [centre $partition_pin($column)]
  lset location 1 [expr {[lindex $location 1] + 1.0}]
  pad [list $partition_pin($column)] [expr {$register_mean - $partition_offset}] \
    clock_partition_pad_$column $location [list arrival $partition_pin($column)]
  foreach side {tx rx} {
    pad [list $sram_pin($column,$side)] [expr {$register_mean - $sram_offset}] \
      clock_sram_${side}_pad_$column $sram_at($column,$side) [list arrival $sram_pin($column,$side)]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set register_mean [mean_arrival]
puts [format "== clock schedule (slow, placement parasitics): register mean %.1f ps" $register_mean]
puts [format "%-36s %9s %9s %9s" pin arrival offset planned]
for {set column 0} {$column < 8} {incr column} {
  foreach {iterm planned} [list $partition_pin($column) [expr {-$partition_offset}] \
                             $sram_pin($column,tx) [expr {-$sram_offset}] \
                             $sram_pin($column,rx) [expr {-$sram_offset}]] {
    set time [arrival $iterm]
    puts [format "%-36s %9.1f %9.1f %9.1f" [pin_name $iterm] $time [expr {$time - $register_mean}] $planned]
  }
}

source flow/common/post_cts.tcl
