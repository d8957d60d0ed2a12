# ============================================================================
# eco_again.tcl : hold repair on the ECO's own routed database
# ============================================================================
# The second step of the final stage. It first gives the cells that the
# slow func session's resizer sized their sizes (cells with M2 shapes of
# their own keep theirs), then it reads the readings of
# flow/msl_top/eco_again_measure.tcl on the ECO's database
# (again_MODE_CORNER.txt, func and shift at SS and FF) and gives every
# endpoint below AGAIN_HOLD_MARGIN at either corner delay stages
# (ECO_ENDPOINT_MASTER, about ECO_ENDPOINT_PS each at FF and
# ECO_ENDPOINT_SLOW_PS at SS):
#
#   - ahead of the endpoint, as many as its setup slack at SS allows with
#     ECO_SETUP_MARGIN left, when that covers the miss;
#   - else after the register or input port that starts its worst path, as
#     many as that start's setup slack at SS allows;
#   - else as many as the endpoint allows, and the endpoint is listed.
#
# Data nets over the slew limit are buffered beside their driver first,
# and the endpoints behind those buffers count the speed that the buffer
# gives their data (AGAIN_SLEW_HOLD_PS). It also routes again the nets
# that the ECO's last route left with markers, delays port-register
# leaves whose registers stand too early, and gives the partitions' reset
# branch an inverter of its own (below).
# The new cells are legalized with every other cell locked, the nets on
# them lose their wires and are routed again with every other wire held
# (flow/common/eco_route.tcl), as in the ECO, and the database is written
# as 5_route_again.odb. Reads 5_route_eco.odb, which the measure step's
# sessions read too.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/eco_route.tcl

set results $::env(RESULTS_DIR)
set ::clock_tree_built 1
file copy -force $::env(CONSTRAINTS) $results/again_repair.sdc
load_design 5_route_eco.odb again_repair.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------------
set hold_fast [dict create]
set hold_slow [dict create]
set endpoint_setup [dict create]
set pin_setup [dict create]
set pin_hold [dict create]
set resizes {}
set slew_nets [dict create]
set leaves [dict create]
set core_mean ""
foreach mode {func shift} {
  foreach corner {slow fast} {
    set path $results/again_${mode}_$corner.txt
    if {![file exists $path]} {
      utl::error FLW 830 "No reading $path of the final stage's measure."
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {![regexp {^end ([0-9]+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
      utl::error FLW 831 "$path ends without its count of records."
    }
    foreach line [lrange $lines 0 end-1] {
      set fields [split $line " "]
      switch -- [lindex $fields 0] {
        hold {
          lassign $fields kind name slack start
          set table [expr {$corner eq "fast" ? "hold_fast" : "hold_slow"}]
          if {![dict exists [set $table] $name] || $slack < [lindex [dict get [set $table] $name] 0]} {
            dict set $table $name [list $slack $start]
          }
        }
        setup {
          lassign $fields kind name slack
          if {![dict exists $endpoint_setup $name] || $slack < [dict get $endpoint_setup $name]} {
            dict set endpoint_setup $name $slack
          }
        }
        pin {
          lassign $fields kind name slack
          set table [expr {$corner eq "fast" ? "pin_hold" : "pin_setup"}]
          if {![dict exists [set $table] $name] || $slack < [dict get [set $table] $name]} {
            dict set $table $name $slack
          }
        }
        resize {
          lassign $fields kind inst_name master_name
          lappend resizes $inst_name $master_name
        }
        slew {
          lassign $fields kind name slew slack
          dict set slew_nets $name [list $slew $slack]
        }
        leaf {
          lassign $fields kind name earliest latest
          dict set leaves $name [list $earliest $latest]
        }
        mean {
          set core_mean [lindex $fields 1]
        }
        default {
          utl::error FLW 832 "Unparsed record in $path: $line"
        }
      }
    }
  }
}
set endpoints [lsort -unique [concat [dict keys $hold_fast] [dict keys $hold_slow]]]
if {$core_mean eq "" || [dict size $leaves] == 0} {
  utl::error FLW 842 "The slow func reading has no core register mean or no port-register leaf."
}
set below 0
foreach name $endpoints {
  foreach table [list $hold_fast $hold_slow] {
    if {[dict exists $table $name] && [lindex [dict get $table $name] 0] < $::env(AGAIN_HOLD_MARGIN)} {
      incr below
      break
    }
  }
}
utl::info FLW 833 "Final-stage readings: [llength $endpoints] endpoints below $::env(AGAIN_HOLD_WINDOW) ps of hold at SS or FF, $below of them below $::env(AGAIN_HOLD_MARGIN) ps, [dict size $slew_nets] nets over $::env(AGAIN_SLEW) ps of slew at SS, [dict size $leaves] port-register leaves."

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
set margin    $::env(AGAIN_HOLD_MARGIN)
set fast_ps   $::env(ECO_ENDPOINT_PS)
set slow_ps   $::env(ECO_ENDPOINT_SLOW_PS)
set most      $::env(ECO_ENDPOINT_MAX)
set master [$db findMaster $::env(ECO_ENDPOINT_MASTER)]
if {$master eq "NULL"} {
  utl::error FLW 834 "$::env(ECO_ENDPOINT_MASTER) is not in the loaded libraries."
}
set slew_cone [dict create]
# The speed that a slew buffer ahead of an endpoint gives its data (below)
proc cone_loss {name} {
  return [expr {[dict exists $::slew_cone $name] ? $::env(AGAIN_SLEW_HOLD_PS) : 0}]
}
proc needed {name} {
  set count 0
  foreach {table step} [list $::hold_fast $::fast_ps $::hold_slow $::slow_ps] {
    if {[dict exists $table $name]} {
      set slack [expr {[lindex [dict get $table $name] 0] - [cone_loss $name]}]
      if {$slack < $::margin} {
        set count [expr {max($count, int(ceil(($::margin - $slack) / $step)))}]
      }
    }
  }
  return $count
}
proc allowed {table name} {
  if {![dict exists $table $name]} {
    return $::most
  }
  set room [expr {[dict get $table $name] - $::env(ECO_SETUP_MARGIN)}]
  return [expr {max(0, min($::most, int(floor($room / $::slow_ps))))}]
}
proc start_of {name} {
  foreach table [list $::hold_fast $::hold_slow] {
    if {[dict exists $table $name]} {
      return [lindex [dict get $table $name] 1]
    }
  }
  return ""
}

# The incremental global route follows the edits from here
remove_fillers
global_route -start_incremental
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}

# Sizes from the slow func session's resizer. A cell with M2 shapes of its
# own (flops, clock gates), resized in the routed area, can short the held
# wires over it (review R57), and keeps its size.
proc m2_shapes {master} {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          return 1
        }
      }
    }
  }
  return 0
}
set sized {}
set moved {}
foreach {name master_name} $resizes {
  set inst [$block findInst $name]
  set new_master [$db findMaster $master_name]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    utl::error FLW 840 "Resize record $name $master_name does not match the database."
  }
  if {[m2_shapes [$inst getMaster]] || [m2_shapes $new_master]} continue
  $inst swapMaster $new_master
  lappend sized $inst
}
utl::info FLW 841 "[llength $sized] cells take the resizer's sizes from the final-stage measure."
set stage_count 0
# A chain of stages ahead of one load pin
proc stage_load {iterm stages} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set load $iterm
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $::block $::master again_hold_$::stage_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $::block again_hold_${::stage_count}_out]
    $load disconnect
    $load connect $new_net
    [$inst findITerm Y] connect $new_net
    [$inst findITerm A] connect $net
    set load [$inst findITerm A]
    incr ::stage_count
  }
}
# A chain of stages after a driver, ahead of all its loads
proc stage_driver {driver_net x y stages} {
  set loads [lmap iterm [$driver_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength [$driver_net getBTerms]] > 0} {
    return 0
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $::block $::master again_hold_$::stage_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $::block again_hold_${::stage_count}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $new_net
    set loads [list [$inst findITerm A]]
    incr ::stage_count
  }
  return 1
}

# ----------------------------------------------------------------------------
# Data-pin slew
# ----------------------------------------------------------------------------
# A net with a pin over AGAIN_SLEW at SS gets a buffer (AGAIN_SLEW_BUFFER)
# beside its driver, which then drives only that buffer, when the setup
# slack at its driver is AGAIN_SLEW_SETUP ps or more. In run 15 the 18
# pins over the limit were on nets of 40 to 90 um from INVx1, BUFx2,
# OR4x1 and flop outputs.
set slew_buffer [$db findMaster $::env(AGAIN_SLEW_BUFFER)]
if {$slew_buffer eq "NULL"} {
  utl::error FLW 843 "$::env(AGAIN_SLEW_BUFFER) is not in the loaded libraries."
}
set slew_count 0
set slew_left 0
set slew_buffers {}
dict for {name entry} $slew_nets {
  lassign $entry slew slack
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 844 "Net $name of the slew readings is not in the database."
  }
  if {$slack < $::env(AGAIN_SLEW_SETUP) || [llength [$net getBTerms]] > 0} {
    incr slew_left
    utl::info FLW 845 [format "Net %s: %.1f ps of slew, %.1f ps of setup slack at its driver; left." $name $slew $slack]
    continue
  }
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set inst [odb::dbInst_create $block $slew_buffer again_slew_$slew_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block again_slew_${slew_count}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  lappend slew_buffers $inst
  incr slew_count
}
utl::info FLW 846 "$slew_count nets over $::env(AGAIN_SLEW) ps of slew buffered beside their driver, $slew_left left."

# A buffer beside the driver of a slow net also makes the net's loads see
# their data earlier. In run 19 the buffers on the cfg registers' nets to
# ctl_phy_q[39] and ctl_group_q[0] took 33 ps of hold slack at FF from
# those crossings: the measure of the ECO's database reads them at 30.3
# and 30.9 ps in func, 25.0 and 25.6 ps in shift, and sign-off read
# ctl_phy_q[39] at -2.8 ps in func and -8.1 ps in shift after the
# buffers. The endpoints at the buffered nets' loads and one cell further
# on count their readings AGAIN_SLEW_HOLD_PS lower in the stages below,
# so that their stages cover the buffer too; the measure records hold
# below AGAIN_HOLD_WINDOW for them.
proc cone_endpoints {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {$depth > 1} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[cone_endpoints [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
foreach buffer $slew_buffers {
  foreach name [cone_endpoints [[$buffer findITerm Y] getNet] 2] {
    dict set slew_cone $name 1
  }
}
set cone_read 0
foreach name [dict keys $slew_cone] {
  if {[dict exists $hold_fast $name] || [dict exists $hold_slow $name]} {
    incr cone_read
  }
}
utl::info FLW 847 "[dict size $slew_cone] endpoints behind the slew buffers, $cone_read of them below $::env(AGAIN_HOLD_WINDOW) ps of hold in the readings."

# The stages of each endpoint below the margin
set at_end 0
set at_start 0
set short 0
set starts_done [dict create]
foreach name $endpoints {
  set need [needed $name]
  if {$need == 0} continue
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]
      || [set inst [$block findInst $inst_name]] eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    # Output ports keep their net's name in the netlist; they are listed.
    utl::info FLW 835 "Endpoint $name: not a cell pin, $need stages not made."
    incr short
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set here [allowed $endpoint_setup $name]
  if {$here >= $need} {
    stage_load $iterm $need
    incr at_end
    continue
  }
  # After the start of the worst path, where its setup slack allows
  set start [start_of $name]
  set done 0
  if {$start ne "" && ![dict exists $starts_done $start] && [dict exists $pin_hold $start]} {
    set start_need [expr {int(ceil(($margin - [dict get $pin_hold $start] + [cone_loss $name]) / $fast_ps))}]
    set start_need [expr {max($start_need, $need)}]
    set start_room [allowed $pin_setup $start]
    if {$start_room >= $start_need} {
      if {[regexp {^(.+)/([^/]+)$} $start -> start_inst start_pin]} {
        set driver [[$block findInst $start_inst] findITerm $start_pin]
        lassign [[$driver getInst] getLocation] x y
        set done [stage_driver [$driver getNet] $x $y $start_need]
      } else {
        set bterm [$block findBTerm $start]
        set net [$bterm getNet]
        set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
        if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
          set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        set done [stage_driver $net $x $y $start_need]
      }
    }
    if {$done} {
      dict set starts_done $start 1
      incr at_start
      utl::info FLW 836 [format "Endpoint %s: %d stages after its start %s." $name $start_need $start]
      continue
    }
  } elseif {[dict exists $starts_done $start]} {
    continue
  }
  incr short
  utl::info FLW 837 [format "Endpoint %s: %d of %d stages within its setup slack." $name $here $need]
  if {$here > 0} {
    stage_load $iterm $here
  }
}
utl::info FLW 838 "$stage_count stages: $at_end endpoints staged, $at_start path starts staged, $short endpoints short of the margin."

# ----------------------------------------------------------------------------
# Port-register leaves
# ----------------------------------------------------------------------------
# Each port register must be clocked within 42.7 ps of the core register
# mean (sign-off's port skew). The ECO's stronger port-leaf drivers and
# their nets, laid again by its held route, landed leaf 4's registers up
# to 48.7 ps early at SS in run 15. A leaf whose earliest register stands
# more than AGAIN_PORT_EARLY ps before the mean gets stages
# (AGAIN_PORT_STAGE, about AGAIN_PORT_STAGE_PS each at SS) between it and
# its registers, as many as bring its registers' middle to the mean
# without its latest passing AGAIN_PORT_EARLY after it. Only the short
# net at the leaf is made again; the long wire to the leaf stays.
set port_stage [$db findMaster $::env(AGAIN_PORT_STAGE)]
if {$port_stage eq "NULL"} {
  utl::error FLW 847 "$::env(AGAIN_PORT_STAGE) is not in the loaded libraries."
}
set port_count 0
dict for {name entry} $leaves {
  lassign $entry earliest latest
  if {$earliest >= $core_mean - $::env(AGAIN_PORT_EARLY)} continue
  set shift [expr {$core_mean - ($earliest + $latest) / 2.0}]
  set stages [expr {max(1, int(round($shift / $::env(AGAIN_PORT_STAGE_PS))))}]
  while {$stages > 0 && $latest + $stages * $::env(AGAIN_PORT_STAGE_PS) > $core_mean + $::env(AGAIN_PORT_EARLY)} {
    incr stages -1
  }
  utl::info FLW 848 [format "Port leaf %s: registers at %.1f to %.1f ps against a mean of %.1f ps, %d stages." \
                       $name $earliest $latest $core_mean $stages]
  if {$stages == 0} continue
  set leaf [$block findInst $name]
  set net [[$leaf findITerm Y] getNet]
  lassign [$leaf getLocation] x y
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set input_net $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $block $port_stage again_port_$port_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block again_port_${port_count}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    set input_net $output_net
    incr port_count
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
}
utl::info FLW 849 "$port_count stages at port-register leaves."

# ----------------------------------------------------------------------------
# Partition reset branch
# ----------------------------------------------------------------------------
# core_rst_n leaves u_clock_reset through an OR3 and an inverter that
# drive the core registers' synchronous resets over the whole die and the
# partitions' core_rst_n pins. On run 15's route the OR3 sat south by the
# partitions' band and the inverter 73 um north of it, where the top's
# branch leaves, so the partitions' branch ran north and back south
# (110 ps from the OR3's output to the partitions' branch buffer at SS),
# and the partitions' core_rst_n missed setup at SS by up to 46.5 ps. For
# the partition pins below AGAIN_SETUP_MARGIN of setup, the buffers after
# the inverter's branch buffer move onto a copy of the inverter beside the
# inverter's driver; the top's branch keeps the inverter as it is.
set reset_moved 0
set reset_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_section[0-7]$} [$inst getName]]} {
    set iterm [$inst findITerm core_rst_n]
    set name "[$inst getName]/core_rst_n"
    if {[dict exists $endpoint_setup $name] && [dict get $endpoint_setup $name] < $::env(AGAIN_SETUP_MARGIN)} {
      lappend reset_pins $iterm
    }
  }
}
set inverter ""
set moves [dict create]
foreach iterm $reset_pins {
  # Upstream through buffers to the first cell that is not one
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set chain [linsert $chain 0 $cell]
    set net [[$cell findITerm A] getNet]
  }
  if {$driver eq "NULL" || ![string match INV* [[$cell getMaster] getName]] || [llength $chain] < 2} {
    utl::warn FLW 870 "[[$iterm getInst] getName]/core_rst_n: no inverter and two buffers upstream; left."
    continue
  }
  if {$inverter ne "" && $cell ne $inverter} {
    utl::warn FLW 871 "[[$iterm getInst] getName]/core_rst_n: another inverter upstream; left."
    continue
  }
  set inverter $cell
  # The second buffer after the inverter moves; the first stays on it.
  dict set moves [[lindex $chain 1] getName] [lindex $chain 1]
}
if {$inverter ne "" && [dict size $moves]} {
  set source_net [[$inverter findITerm A] getNet]
  set source [[$source_net getFirstOutput] getInst]
  lassign [$source getLocation] x y
  set copy [odb::dbInst_create $block [$inverter getMaster] again_reset_0]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block again_reset_0_out]
  [$copy findITerm A] connect $source_net
  [$copy findITerm Y] connect $copy_net
  dict for {name buffer} $moves {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $copy_net
    incr reset_moved
    utl::info FLW 872 "Reset branch buffer $name moves from [$inverter getName] to again_reset_0 beside [$source getName]."
  }
}
utl::info FLW 873 "[llength $reset_pins] partition reset pins below $::env(AGAIN_SETUP_MARGIN) ps of setup, $reset_moved branch buffers moved."

# ----------------------------------------------------------------------------
# The ECO's markers
# ----------------------------------------------------------------------------
# The nets that the ECO's last route left with markers
# (5_route_eco_drc.rpt) lose their wires and are routed again here. A cell
# of such a net within AGAIN_MACRO_CLEAR um of a macro that the marker
# names moves that far from it first: in run 16 the ECO's held route left
# a short between the clock net of a row gate's buffer chain and an SRAM,
# whose buffer stood in the row just under the SRAM's edge.
set marker_report $results/5_route_eco_drc.rpt
if {![file exists $marker_report]} {
  utl::error FLW 874 "No $marker_report: the ECO's markers were not kept."
}
set file [open $marker_report]
set text [read $file]
close $file
set clear [expr {round($::env(AGAIN_MACRO_CLEAR) * [$block getDbUnitsPerMicron])}]
set marker_nets [dict create]
set macro_marker_nets [dict create]
set moved_cells 0
foreach chunk [lrange [split [string map {"violation type: " "\x01"} $text] "\x01"] 1 end] {
  if {![regexp {srcs:([^\n]*)} $chunk -> sources]} {
    utl::error FLW 875 "Unparsed marker in $marker_report: [string range $chunk 0 200]"
  }
  set nets {}
  set macros {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 876 "Marker net $name is not in the database."
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
    } elseif {[regexp {^inst:(.+)$} $source -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
  }
  foreach net $nets {
    dict set marker_nets [$net getName] $net
    if {[llength $macros] > 0} {
      dict set macro_marker_nets [$net getName] 1
    }
    foreach macro $macros {
      set box [$macro getBBox]
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] ni {PLACED}} continue
        set cell_box [$cell getBBox]
        lassign [$cell getLocation] x y
        if {[$cell_box yMax] <= [$box yMin] && [$box yMin] - [$cell_box yMax] < $clear
            && [$cell_box xMax] > [$box xMin] - $clear && [$cell_box xMin] < [$box xMax] + $clear} {
          set y [expr {[$box yMin] - $clear - [$cell_box getDY]}]
        } elseif {[$cell_box yMin] >= [$box yMax] && [$cell_box yMin] - [$box yMax] < $clear
                  && [$cell_box xMax] > [$box xMin] - $clear && [$cell_box xMin] < [$box xMax] + $clear} {
          set y [expr {[$box yMax] + $clear}]
        } elseif {[$cell_box xMax] <= [$box xMin] && [$box xMin] - [$cell_box xMax] < $clear
                  && [$cell_box yMax] > [$box yMin] - $clear && [$cell_box yMin] < [$box yMax] + $clear} {
          set x [expr {[$box xMin] - $clear - [$cell_box getDX]}]
        } elseif {[$cell_box xMin] >= [$box xMax] && [$cell_box xMin] - [$box xMax] < $clear
                  && [$cell_box yMax] > [$box yMin] - $clear && [$cell_box yMin] < [$box yMax] + $clear} {
          set x [expr {[$box xMax] + $clear}]
        } else {
          continue
        }
        $cell setLocation $x $y
        lappend moved $cell
        incr moved_cells
        utl::info FLW 877 "[$cell getName] on marker net [$net getName] moves $::env(AGAIN_MACRO_CLEAR) um clear of [$macro getName]."
        foreach other [$cell getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
            dict set marker_nets [[$other getNet] getName] [$other getNet]
          }
        }
      }
    }
  }
}
utl::info FLW 878 "[dict size $marker_nets] nets of the ECO's markers routed again, $moved_cells cells moved clear of a macro."

# A net that a marker names with a macro and none of whose cells moved is
# routed within the box of its cells instead of its global route's
# guides. In run 19 the ECO's held route, the final stage's and its three
# marker rounds each left eco_gate_enable_1_out shorting the SRAM
# u_tx_buffer1's south-west corner on M2 and M3: its guides came down the
# SRAM's west side and ran along the gcell row that the SRAM's edge cuts,
# and the router, which mends a marker only near it, kept that way round
# the corner. Given the box of its two cells (which lies below the SRAM)
# grown by AGAIN_BOX_GCELLS gcells, as strips along each layer's
# direction from M2 to the top layer of its guides, with its M1 guides
# kept for pin access, the held route of run 19's ECO database left no
# marker on it in two iterations. The marker rounds of
# flow/common/route_markers.tcl take nets named with a macro in their
# router's report (5_route_drc.rpt) the same way.
set box_nets [dict create]
dict for {name value} $macro_marker_nets {
  set net [dict get $marker_nets $name]
  if {![dict exists $box_nets $name]} {
    set near 0
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $moved [$iterm getInst]] >= 0} {
        set near 1
      }
    }
    if {!$near} {
      dict set box_nets $name 1
    }
  }
}
set box_from_report 0

# The nets that a router's report names together with a macro
proc macro_marker_names {block report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach chunk [lrange [split [string map {"violation type: " "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {srcs:([^\n]*)} $chunk -> sources]} {
      utl::error FLW 879 "Unparsed marker in $report: [string range $chunk 0 200]"
    }
    set nets {}
    set macro 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets [$net getName]
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set macro 1
        }
      }
    }
    if {$macro} {
      lappend names {*}$nets
    }
  }
  return $names
}

# Guides of a net in the box of its cells and ports
proc write_box_guides {file block net grow} {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    utl::error FLW 880 "The block has no gcell grid for the box guides of [$net getName]."
  }
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x1 1e15
  set y1 1e15
  set x2 -1e15
  set y2 -1e15
  foreach box $boxes {
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set die [$block getDieArea]
  set x1 [expr {max([$die xMin], $x0 + (int($x1 - $x0) / $step_x - $grow) * $step_x)}]
  set y1 [expr {max([$die yMin], $y0 + (int($y1 - $y0) / $step_y - $grow) * $step_y)}]
  set x2 [expr {min([$die xMax], $x0 + (int($x2 - $x0) / $step_x + 1 + $grow) * $step_x)}]
  set y2 [expr {min([$die yMax], $y0 + (int($y2 - $y0) / $step_y + 1 + $grow) * $step_y)}]
  set top 3
  puts $file [$net getName]
  puts $file "("
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    set top [expr {max($top, $level)}]
    if {$level == 1} {
      set box [$guide getBox]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
  }
  set tech [$block getTech]
  for {set level 2} {$level <= $top} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set y $y1} {$y < $y2} {incr y $step_y} {
        puts $file "$x1 $y $x2 [expr {min($y2, $y + $step_y)}] [$layer getName]"
      }
    } else {
      for {set x $x1} {$x < $x2} {incr x $step_x} {
        puts $file "$x $y1 [expr {min($x2, $x + $step_x)}] $y2 [$layer getName]"
      }
    }
  }
  puts $file ")"
  utl::info FLW 881 [format "Net %s routed within its box (%.2f %.2f) to (%.2f %.2f) um, M2 to %s." [$net getName] \
                       [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] \
                       [[$tech findRoutingLayer $top] getName]]
}

# flow/common/eco_route.tcl's guide writer, with the box nets' guides
rename write_net_guides write_net_guides_of_route
proc write_net_guides {block names path} {
  if {$::box_from_report} {
    foreach name [macro_marker_names $block $::env(REPORTS_DIR)/5_route_drc.rpt] {
      dict set ::box_nets $name 1
    }
  }
  set routed [lmap name $names { if {[dict exists $::box_nets $name]} continue; set name }]
  set missing [write_net_guides_of_route $block $routed $path]
  set file [open $path a]
  foreach name $names {
    if {[dict exists $::box_nets $name]} {
      write_box_guides $file $block [$block findNet $name] $::env(AGAIN_BOX_GCELLS)
    }
  }
  close $file
  return $missing
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set new_cells [concat $sized $moved]
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    lappend new_cells $inst
  } elseif {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set rerouted 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
dict for {name net} $marker_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 839 "[llength $new_cells] new, resized or moved cells, wires of $rerouted nets destroyed for routing."
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {$rerouted > 0} {
  route_held $block [unrouted_nets $block] $results/again_held $route_args
  set box_from_report 1
  source flow/common/route_markers.tcl
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/5_route_again.odb
exit
