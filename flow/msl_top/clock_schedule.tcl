# ============================================================================
# clock_schedule.tcl : macro clock trunk and skew schedule
# ============================================================================
# Offsets are set at the slow corner against the mean arrival of the top's
# core registers: partition core_clk pins early by the partition's own
# insertion, receive SRAM clock pins early by 60 ps and transmit SRAM clock
# pins early by 100 ps.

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

# Delay stages ahead of each job's loads until its measured time is within
# half a stage of its target. A job is {label loads target location
# measure}. The first stage of a job gives its step, which sizes the rest,
# and all jobs share each timing update, so that the whole design is timed
# only a few times.
proc pad {jobs {master BUFx2_ASAP7_75t_L}} {
  set open {}
  foreach job $jobs {
    lassign $job label loads target location measure
    set state($label) [list $loads 0 25.0 [{*}$measure]]
    set spec($label)  [list $target $location $measure]
    lappend open $label
  }
  for {set round 0} {$round < 10} {incr round} {
    set added {}
    foreach label $open {
      lassign $state($label) loads count step before
      lassign $spec($label) target location measure
      if {$target - $before <= 0.5 * $step || $count >= 40} {
        continue
      }
      set stages [expr {$count == 0 ? 1 : max(1, round(($target - $before) / $step))}]
      for {set i 0} {$i < $stages} {incr i} {
        set buffer [add_buffer $master $loads $location ${label}_$count]
        set loads [list [$buffer findITerm A]]
        incr count
      }
      set state($label) [list $loads $count $step $before]
      dict set added $label $stages
    }
    if {[dict size $added] == 0} {
      break
    }
    estimate_parasitics -placement
    set open {}
    dict for {label stages} $added {
      lassign $state($label) loads count step before
      set after [{*}[lindex $spec($label) 2]]
      set step [expr {max(5.0, ($after - $before) / $stages)}]
      set state($label) [list $loads $count $step $after]
      lappend open $label
    }
  }
}

# A stage of the weakest buffer adds 30 to 50 ps at SS, more than the
# 15 ps that a scheduled pin may miss by. The stage next to each job's
# loads then tries each master below, all jobs in one timing update a
# master, and keeps the one that lands closest. A job is {label target
# measure}.
proc trim {jobs} {
  set block [ord::get_db_block]
  set masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R
               BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L}
  set open {}
  foreach job $jobs {
    lassign $job label target measure
    set inst [$block findInst ${label}_0]
    if {$inst eq "NULL"} {
      continue
    }
    set best($label) [list [expr {abs([{*}$measure] - $target)}] [[$inst getMaster] getName]]
    lappend open [list $inst $label $target $measure]
  }
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    foreach entry $open {
      [lindex $entry 0] swapMaster $master
    }
    estimate_parasitics -placement
    foreach entry $open {
      lassign $entry inst label target measure
      set miss [expr {abs([{*}$measure] - $target)}]
      if {$miss < [lindex $best($label) 0]} {
        set best($label) [list $miss $master_name]
      }
    }
  }
  foreach entry $open {
    lassign $entry inst label
    $inst swapMaster [[ord::get_db] findMaster [lindex $best($label) 1]]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Small cfg gates
# ----------------------------------------------------------------------------
# The tree builder gave each of the register map's 320 row gates, which
# clock five flops each, two levels of four buffers (1,280 in all), and the
# cfg registers landed 87 ps after the core register mean even with the
# divider at the root (run 10). The flops of a cfg gate with at most 16 of
# them hang on the gate itself.
proc gated_subtree {net} {
  set buffers {}
  set sinks {}
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          if {[[$inst findITerm Y] getNet] ne "NULL"} {
            lappend next [[$inst findITerm Y] getNet]
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set level $next
  }
  return [list $buffers $sinks]
}

set unbuffered 0
set freed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_cfg_regs.* [$inst getName]]} continue
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} continue
  lassign [gated_subtree $gate_net] buffers sinks
  if {[llength $buffers] == 0 || [llength $sinks] > 16} continue
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gate_net
  }
  set nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $gate_net setSigType CLOCK
  incr unbuffered
  incr freed [llength $buffers]
}
utl::info FLW 920 "$unbuffered cfg clock gates drive their flops directly; $freed tree buffers removed."

# ----------------------------------------------------------------------------
# cfg tree
# ----------------------------------------------------------------------------
# The cfg tree is built here in place of the tree builder's. The tree
# builder takes the 320 row gates for macros and balanced them against the
# cfg registers with chains of delay buffers (100 in run 12: 13 in a row
# ahead of the register tree, 2 to 7 on each path to a row gate), which with
# the gates' own subtrees gone (above) only made the cfg tree late: 94 ps
# after the core register mean at the tree stage of run 12, with the
# divider at the root. The repair's wire buffer between the cfg root at the
# corner pin and the tree took 86 and 103 ps a stage for 121 and 128 um.
# And the cfg logic stands in the channels between the partitions, which
# block the layers below M6: the tree builder's register tree joined flops
# of up to three channels on one leaf and ran its branches across the
# partitions, and the router took those nets around them (on run 12's
# routed database 2.5 times their half-perimeter of wire, 400 um for 83 um
# on its first branch), so that its flops were clocked 136 ps later on the
# extraction than on the tree's estimate.
#
# The new tree: a trunk of SLVT repeaters about 60 um apart from the cfg
# root to the band above the partitions, over the middle of the cfg sinks;
# a driver for each side along the band; a buffer in the band over each
# channel for each kind of sink there (row gates, flops, the cfg_clk_out
# port buffer); and leaves of up to 8 gates or 10 flops down the channel.
# No net crosses a partition. Each group then gets delay stages at its
# channel buffer until its flops meet the latest group, and the whole tree
# meets the core registers below (Divider and cfg tree).
proc remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    utl::error FLW 886 "[$inst getName] drives a port; it cannot be taken out."
  }
  set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc cfg_pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times cfg_clk slow]} {
    utl::error FLW 889 "[pin_name $iterm] has no cfg_clk arrival at the slow corner: $times"
  }
  return [sta::time_sta_ui [dict get $times cfg_clk slow]]
}
proc cfg_group_mean {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [cfg_pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_cell {master name location input loads} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $inst
}
proc group_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Delay stages for groups that share their driving net. pad (above)
# sizes its stages from each job's first one, and on the cfg tree's side
# nets the first stages sped the other groups up, so that it read steps of
# 5 ps and overshot by up to 70 ps (trial on run 12's placement). Here each
# round adds a stage for every 25 ps that a group is early, or takes its
# last stages out when it is more than 12 ps late, until all groups are
# within 12 ps or eight rounds have passed. A job is {label loads target
# location measure}.
proc settle {jobs master} {
  foreach job $jobs {
    lassign $job label loads
    set stack($label) {}
    set head($label) $loads
    set made($label) 0
  }
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach job $jobs {
      lassign $job label loads target location measure
      set early($label) [expr {$target - [{*}$measure]}]
    }
    foreach job $jobs {
      lassign $job label loads target location measure
      set error $early($label)
      if {$error > 12.0} {
        for {set i 0} {$i < max(1, int($error / 25.0))} {incr i} {
          set buffer [add_buffer $master $head($label) $location ${label}_$made($label)]
          incr made($label)
          lappend stack($label) $buffer
          set head($label) [list [$buffer findITerm A]]
        }
        incr changed
      } elseif {$error < -12.0 && [llength $stack($label)]} {
        for {set i 0} {$i < max(1, int(-$error / 25.0)) && [llength $stack($label)]} {incr i} {
          set buffer [lindex $stack($label) end]
          set stack($label) [lrange $stack($label) 0 end-1]
          remove_buffer $buffer
          set head($label) [expr {[llength $stack($label)] ? [list [[lindex $stack($label) end] findITerm A]] : $loads}]
        }
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# The old tree: every buffer and inverter below the cfg root but the port
# buffer of cfg_clk_out, and the tree builder's dummy loads.
set cfg_root_inst [$block findInst cfg_clock_root]
set cfg_root_net  [[$cfg_root_inst findITerm Y] getNet]
set old_buffers {}
set sinks {}
set dummy_loads {}
set level [list $cfg_root_net]
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|INV)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"
          && [llength [[$output getNet] getBTerms]] == 0} {
        lappend old_buffers $inst
        lappend next [$output getNet]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]
                && ($output eq "NULL" || [$output getNet] eq "NULL")} {
        lappend dummy_loads $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  set level $next
}
foreach iterm $sinks {
  $iterm disconnect
}
set delay_buffers 0
set wire_buffers 0
foreach inst $old_buffers {
  if {[string match delaybuf_* [$inst getName]]} {
    incr delay_buffers
  } elseif {[string match wire* [$inst getName]]} {
    incr wire_buffers
  }
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach inst $dummy_loads {
  odb::dbInst_destroy $inst
}

# Sinks by kind: row gates, flops and the port buffer
set gate_sinks {}
set flop_sinks {}
set port_sinks {}
foreach iterm $sinks {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gate_sinks $iterm
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend flop_sinks $iterm
  } elseif {[regexp {^BUF} $master]} {
    lappend port_sinks $iterm
  } else {
    utl::error FLW 875 "cfg tree: sink [pin_name $iterm] of an unknown kind ($master)."
  }
}
if {[llength $gate_sinks] != 320 || [llength $flop_sinks] == 0 || [llength $port_sinks] != 1} {
  utl::error FLW 883 "cfg tree: [llength $gate_sinks] row gates, [llength $flop_sinks] flops and [llength $port_sinks] port buffers, expected 320, some and 1."
}
proc gated_flops {gates} {
  set pins {}
  foreach iterm $gates {
    set net [[[$iterm getInst] findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend pins $load
      }
    }
  }
  return $pins
}
set gated_pins [gated_flops $gate_sinks]

# Channels: c0 west of the first partition to c8 east of the last, or bK
# in the band above them by 40 um of x.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_section[0-7]$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                               [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $partition_boxes] != 8} {
  utl::error FLW 879 "cfg tree: expected 8 partitions, found [llength $partition_boxes]."
}
set partition_boxes [lsort -real -index 0 $partition_boxes]
set band_floor [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 2}]]
set spine_y [expr {$band_floor + 3.0}]
set ::cfg_partition_boxes $partition_boxes
set ::cfg_band_floor $band_floor
proc channel_of {iterm} {
  lassign [centre $iterm] x y
  if {$y > $::cfg_band_floor} {
    return [format b%02d [expr {int($x / 40.0)}]]
  }
  set index 0
  foreach box $::cfg_partition_boxes {
    if {$x >= [lindex $box 1]} {
      incr index
    }
  }
  return c$index
}
set groups [dict create]
foreach {kind pins} [list gate $gate_sinks flop $flop_sinks port $port_sinks] {
  foreach iterm $pins {
    dict lappend groups "[channel_of $iterm] $kind" $iterm
  }
}

# Trunk: from the cfg root along x, then y, to the band over the middle of
# the sinks; its last repeater is the tree's root.
lassign [group_centre $sinks] root_x
lassign [centre [$cfg_root_inst findITerm Y]] start_x start_y
set trunk_length [expr {abs($root_x - $start_x) + abs($spine_y - $start_y)}]
set repeaters [expr {max(1, int(ceil($trunk_length / 60.0)))}]
set run_x [expr {abs($root_x - $start_x)}]
set input $cfg_root_net
for {set k 1} {$k <= $repeaters} {incr k} {
  set along [expr {$trunk_length * $k / double($repeaters)}]
  if {$along <= $run_x} {
    set x [expr {$start_x + ($root_x >= $start_x ? $along : -$along)}]
    set y $start_y
  } else {
    set x $root_x
    set rest [expr {$along - $run_x}]
    set y [expr {$start_y + ($spine_y >= $start_y ? $rest : -$rest)}]
  }
  set repeater [clock_cell BUFx12f_ASAP7_75t_SL cfg_trunk_$k [list $x $y] $input {}]
  set input [[$repeater findITerm Y] getNet]
}
set tree_root_net $input

set jobs {}
set leaves 0
# Each side of the band has a near driver at the root and, for groups over
# 120 um from it, a far driver 100 um out: on a trial with one driver a
# side, the groups at the east end (260 um of band away) set the tree's
# latency, about 125 ps after the groups next to the root.
set side_net {}
dict for {key pins} $groups {
  lassign $key channel kind
  lassign [group_centre $pins] centre_x
  set side [expr {$centre_x < $root_x ? "west" : "east"}]
  set reach [expr {abs($centre_x - $root_x) > 120.0 ? "far" : "near"}]
  if {![dict exists $side_net "$side near"]} {
    set offset [expr {$side eq "west" ? -2.0 : 2.0}]
    set driver [clock_cell BUFx16f_ASAP7_75t_SL cfg_side_${side} [list [expr {$root_x + $offset}] $spine_y] \
                  $tree_root_net {}]
    dict set side_net "$side near" [[$driver findITerm Y] getNet]
  }
  if {$reach eq "far" && ![dict exists $side_net "$side far"]} {
    set offset [expr {$side eq "west" ? -100.0 : 100.0}]
    set driver [clock_cell BUFx16f_ASAP7_75t_SL cfg_side_${side}_far [list [expr {$root_x + $offset}] $spine_y] \
                  $tree_root_net {}]
    dict set side_net "$side far" [[$driver findITerm Y] getNet]
  }
  set group_input [dict get $side_net "$side $reach"]
  set label cfg_${channel}_$kind
  if {$kind eq "port"} {
    set buffer [clock_cell BUFx4_ASAP7_75t_L $label [list $centre_x $spine_y] $group_input $pins]
    set measure [list cfg_group_mean $pins]
  } else {
    set buffer [clock_cell BUFx12f_ASAP7_75t_L $label [list $centre_x $spine_y] $group_input {}]
    set buffer_net [[$buffer findITerm Y] getNet]
    # Leaves of 8 row gates took 54 ps at SS (31 fF, 59 ps of slew) on
    # the trial; 4 gates a leaf.
    set size [expr {$kind eq "gate" ? 4 : 10}]
    set pins [lsort -real -decreasing -index 1 [lmap iterm $pins {list $iterm [lindex [centre $iterm] 1]}]]
    set pins [lmap entry $pins {lindex $entry 0}]
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
      set members [lrange $pins $first [expr {$first + $size - 1}]]
      clock_cell BUFx8_ASAP7_75t_L cfg_leaf_$leaves [group_centre $members] $buffer_net $members
      incr leaves
    }
    if {$kind eq "gate"} {
      set measure [list cfg_group_mean [gated_flops $pins]]
    } else {
      set measure [list cfg_group_mean $pins]
    }
  }
  # The forwarded clock ends no data path (its budget only marks the
  # port), so it gets no delay stages.
  if {$kind ne "port"} {
    lappend jobs [list ${label}_pad [list [$buffer findITerm A]] 0.0 [list $centre_x $spine_y] $measure]
  }
}

estimate_parasitics -placement
set latest 0.0
foreach job $jobs {
  set latest [expr {max($latest, [{*}[lindex $job 4]])}]
}
utl::info FLW 884 [format "cfg tree: %d tree buffers (%d delay buffers, %d wire buffers) and %d dummy loads taken out; %d trunk repeaters over %.0f um; %d groups, %d leaves for %d row gates, %d flops and %d port buffer; latest group at %.1f ps." \
                     [llength $old_buffers] $delay_buffers $wire_buffers [llength $dummy_loads] $repeaters \
                     $trunk_length [dict size $groups] $leaves [llength $gate_sinks] [llength $flop_sinks] \
                     [llength $port_sinks] $latest]
set jobs [lmap job $jobs {lreplace $job 2 2 $latest}]
settle $jobs BUFx4_ASAP7_75t_L
trim [lmap job $jobs {list [lindex $job 0] [lindex $job 2] [lindex $job 4]}]
foreach job $jobs {
  utl::info FLW 877 [format "cfg tree: %s at %.1f ps." [lindex $job 0] [{*}[lindex $job 4]]]
}
set ungated_pins $flop_sinks
utl::info FLW 880 [format "cfg tree: register flops at %.1f ps, gated flops at %.1f ps, target %.1f ps." \
                     [cfg_group_mean $ungated_pins] [cfg_group_mean $gated_pins] $latest]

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
    set sram_box($column,$side) [$inst getBBox]
  }
}

# Channel c lies west of column c's SRAMs, where their pins are. The gap
# row runs between the transmit and receive SRAM rows.
set trunk_y [expr {$partition_top + 3.0}]
set gap_y   [expr {0.5 * ([$sram_box(0,tx) yMax] + [$sram_box(0,rx) yMin]) / $dbu}]
for {set column 0} {$column < 8} {incr column} {
  set column_x($column) [lindex [centre $partition_pin($column)] 0]
  if {$column == 0} {
    set channel_x(0) [expr {[$sram_box(0,tx) xMin] / double($dbu) - 6.0}]
  } else {
    set channel_x($column) [expr {0.5 * ([$sram_box([expr {$column - 1}],tx) xMax] \
                                         + [$sram_box($column,tx) xMin]) / $dbu}]
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A tree from the root in the north band: one repeater east, a centre
# buffer in the middle channel at the gap row, a half buffer for each half
# of the row, a quarter buffer for each pair of columns above the
# partitions, and a tap for each column. Every path from the root to a tap
# is about 490 um long. The trunk is SLVT, since its delay sets how early
# the far partition can be clocked.
set trunk_master BUFx12f_ASAP7_75t_SL
proc column_pins {first last} {
  upvar partition_pin partition_pin sram_pin sram_pin
  set pins {}
  for {set column $first} {$column <= $last} {incr column} {
    lappend pins $partition_pin($column) $sram_pin($column,tx) $sram_pin($column,rx)
  }
  return $pins
}

set root_location [centre [[$block findInst clock_root] findITerm Y]]
lassign $root_location root_x north_y
add_buffer $trunk_master [column_pins 0 7] \
  [list [expr {0.5 * ($root_x + $channel_x(4))}] $north_y] clock_trunk_north
add_buffer $trunk_master [column_pins 0 7] [list $channel_x(4) $gap_y] clock_trunk_centre
add_buffer $trunk_master [column_pins 0 3] [list $channel_x(2) $gap_y] clock_trunk_west
add_buffer $trunk_master [column_pins 4 7] [list $channel_x(6) $gap_y] clock_trunk_east
foreach pair {0 1 2 3} {
  set first [expr {2 * $pair}]
  set last  [expr {$first + 1}]
  add_buffer $trunk_master [column_pins $first $last] [list $channel_x($last) $trunk_y] \
    clock_trunk_pair_$pair
}
for {set column 0} {$column < 8} {incr column} {
  add_buffer $trunk_master [column_pins $column $column] [list $column_x($column) $trunk_y] \
    clock_trunk_$column
}

# The SRAM pins lie 10 to 100 um north of the taps: each gets a driver
# beside it, in its channel.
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

# At 60 ps the SLVT trunk brought the transmit SRAMs onto the register mean
# at FF, where the SRAM wants 50 ps of hold, and their write buses took
# about 1,950 of the tree stage's 3,701 hold buffers, while their reads had
# 495 ps of setup slack at SS (tree recorded in run 09).
set sram_offset(rx)  60.0
set sram_offset(tx) 100.0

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
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clock_trunk_north"} {
    lappend roots $iterm
  }
}
# The stages go beside the tree's first buffer, so that the root buffer
# still drives the long wire and every stage adds about the same delay.
pad [list [list clock_delay $roots $register_target [centre [lindex $roots 0]] mean_arrival]] BUFx4_ASAP7_75t_L
trim [list [list clock_delay $register_target mean_arrival]]

# Divider and cfg tree
# The cfg tree hangs on the divider, and cfg_clk's insertion is held to
# 715 ps, so the divider cannot sit at the end of the register tree. It is
# clocked from the root or one of the delay stages, whichever lets the cfg
# registers land closest to the core registers without passing them, and
# the cfg tree is then delayed to meet them, so that the crossings between
# the two domains see little skew.
#
# With both corners loaded, OpenSTA gives cfg_clk's latency up to its mux
# from the other corner. On the tree recorded in run 09 the cfg registers
# read 7 ps after the core register mean in this session and 48 ps after
# it in a session of the slow corner alone. The difference between the two
# readings is measured once, in a session of the slow corner alone on a
# copy of the database, and added to every cfg reading below. The delay
# stages after the cfg mux do not change it.
set ::cfg_bias 0.0
proc cfg_mean_arrival {} {
  return [expr {[mean_clock_arrival cfg_clk slow] + $::cfg_bias}]
}
lassign $::divider_clock_pin divider_name divider_terminal
set divider_pin [[$block findInst $divider_name] findITerm $divider_terminal]
$divider_pin connect $root_net
estimate_parasitics -placement
set register_mean [mean_arrival]

set probe_db $::env(RESULTS_DIR)/4_cfg_probe.odb
write_db $probe_db
set probe_output [exec env PROBE_DB=$probe_db openroad -no_init -no_splash -exit flow/msl_top/cfg_probe.tcl 2>@1]
file delete $probe_db
if {![regexp {PROBE ([0-9.]+) ([0-9.]+)} $probe_output -> probe_core probe_cfg]} {
  utl::error FLW 916 "The slow-corner probe printed no means: [string range $probe_output end-400 end]"
}
set ::cfg_bias [expr {($probe_cfg - $probe_core) - ([mean_clock_arrival cfg_clk slow] - $register_mean)}]
utl::info FLW 917 [format "Slow corner alone: core registers %.1f ps, cfg registers %.1f ps; cfg readings here corrected by %+.1f ps." \
                     $probe_core $probe_cfg $::cfg_bias]
set wanted [expr {[arrival $divider_pin] + $register_mean - [cfg_mean_arrival]}]

set tap_net $root_net
set tap_time [arrival [[$block findInst clock_root] findITerm Y]]
# Where the cfg registers land after the core registers even with the
# divider at the root, the divider is clocked from the root mux's output,
# ahead of the root buffer (about 20 ps at SS).
if {$wanted < $tap_time} {
  set tap_net  [[[$block findInst clock_root] findITerm A] getNet]
  set tap_time [arrival [[$block findInst clock_root] findITerm A]]
}
for {set stage 0} {[$block findInst clock_delay_$stage] ne "NULL"} {incr stage} {
  set output [[$block findInst clock_delay_$stage] findITerm Y]
  set time [arrival $output]
  if {$time <= $wanted && $time > $tap_time} {
    set tap_net  [$output getNet]
    set tap_time $time
  }
}
$divider_pin disconnect
$divider_pin connect $tap_net
estimate_parasitics -placement
set register_mean [mean_arrival]

set cfg_mux [$block findInst u_clock_reset.u_cfg_clock_mux.u_mux]
set cfg_loads {}
foreach iterm [[[$cfg_mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend cfg_loads $iterm
  }
}
set cfg_location [centre [$cfg_mux findITerm Y]]
utl::info FLW 946 [format "Divider clocked at %.1f ps on %s, cfg registers at %.1f ps before their delay stages." \
                     $tap_time [$tap_net getName] [cfg_mean_arrival]]
pad [list [list cfg_clock_delay $cfg_loads $register_mean $cfg_location cfg_mean_arrival]] BUFx4_ASAP7_75t_L
set register_mean [mean_arrival]

# Root registers
# The reset synchronizers and the stop request register stand beside the
# root (cts_macros.tcl). The tree builder put them on a leaf of 27 loads
# spread over up to 60 um, which clocked them about 200 ps after the
# register mean, and their paths into the divider, which is clocked at the
# root, then missed setup by up to 228 ps (trial placement of run 08). They
# get a leaf buffer of their own, tapped on a nearby register tree buffer
# that leads the register mean. Tapped on the latest such buffer regardless
# of distance, they were clocked at 634 ps, 115 ps after the mean.
set root_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.(u_core_reset_sync\.|u_divider_reset_sync\.|stop_seen_q)} [$inst getName]]
      && [$inst findITerm CLK] ne "NULL"} {
    lappend root_flops [$inst findITerm CLK]
  }
}
if {[llength $root_flops] == 0} {
  utl::error FLW 963 "No root registers found."
}
lassign [centre [lindex $root_flops 0]] root_x root_y
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_*clock_root_out_regs $name] || [string match clkbuf_leaf_* $name]
      || [string match *cfg_clock_root* $name]} continue
  set output [$inst findITerm Y]
  if {[arrival $output] >= $register_mean - 30.0} continue
  lassign [centre $output] x y
  lappend candidates [list [expr {abs($x - $root_x) + abs($y - $root_y)}] $output]
}
if {[llength $candidates] == 0} {
  utl::error FLW 964 "No register tree buffer leads the register mean by 30 ps."
}
# The four nearest buffers are tried in turn, and the one that clocks the
# root registers closest to 40 ps before the mean is kept. At 24 ps before
# it on this estimate, a global-route trial of run 10 read them 44 ps after
# the mean, and the core reset into the far partitions missed setup by
# 47 ps at SS.
set root_leaf [add_buffer BUFx4_ASAP7_75t_L $root_flops [list $root_x $root_y] clock_root_regs_leaf]
set best ""
set best_error 1e9
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
  set output [lindex $candidate 1]
  [$root_leaf findITerm A] disconnect
  [$root_leaf findITerm A] connect [$output getNet]
  estimate_parasitics -placement
  set time [arrival [lindex $root_flops 0]]
  set error [expr {abs($time - ($register_mean - 40.0))}]
  utl::info FLW 966 [format "Root registers from %s (%.0f um away): %.1f ps." \
                       [[$output getInst] getName] [lindex $candidate 0] $time]
  if {$error < $best_error} {
    set best $output
    set best_error $error
  }
}
[$root_leaf findITerm A] disconnect
[$root_leaf findITerm A] connect [$best getNet]
estimate_parasitics -placement
utl::info FLW 965 [format "%d root registers on their own leaf from %s: clocked at %.1f ps, register mean %.1f ps." \
                     [llength $root_flops] [[$best getInst] getName] \
                     [arrival [lindex $root_flops 0]] [mean_arrival]]
set register_mean [mean_arrival]

# Port registers
# Sign-off holds every register on a port path to within 5% of the period
# (42.7 ps) of the register mean. The tree builder spread them over 70 ps
# after the tree and 171 ps after routing (run 08, 203 of 1,141 over), most
# of them on one branch. Each group of up to 16 port registers within
# about 25 um gets a leaf of its own, small for clock-pin slew, and a
# driver beside the nearest register tree buffer that leads the mean by
# 40 ps, so that the tree itself takes only one short load. Delay stages
# then bring the group's mean arrival to the register mean.
proc group_arrival {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $pins]}]
}

set port_pins [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set port_pins [$inst getName] [$inst findITerm CLK]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set port_pins [$inst getName] [$inst findITerm CLK]
  }
}
set port_count [dict size $port_pins]

# The core registers at the crossings with cfg_clk join them. Settings
# such as oh_tx_mgmt_q were clocked up to 165 ps after the register mean
# on the tree of the build recorded in run 09 (SS, one corner a session),
# and their short paths from the cfg registers missed hold at FF.
set cfg_flops [all_registers -clock cfg_clk -edge_triggered]
set crossing_pins {}
foreach pin [get_fanout -from [get_pins -of_objects $cfg_flops -filter "direction == output"] -endpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  lappend crossing_pins $pin
}
set cfg_data_pins [lmap pin [get_pins -of_objects $cfg_flops -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "D"} { set pin } else continue
}]
foreach pin [get_fanin -to $cfg_data_pins -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  lappend crossing_pins $pin
}
foreach pin $crossing_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {![string match *clock_root_out_regs [[$clock_pin getNet] getName]]
      || [string match {u_clock_reset.divider_q*} [$inst getName]]} continue
  dict set port_pins [$inst getName] $clock_pin
}
utl::info FLW 915 [format "%d port registers and %d core registers at the cfg_clk crossings." \
                     $port_count [expr {[dict size $port_pins] - $port_count}]]

set root_names [lmap iterm $root_flops {[$iterm getInst] getName}]
set groups [dict create]
dict for {name iterm} $port_pins {
  if {$name in $root_names} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match *clock_root_out_regs [$net getName]]
      || [string match *cfg_clock_root* [$net getName]]} continue
  lassign [centre $iterm] x y
  dict lappend groups "[expr {int($x / 25.0)}] [expr {int($y / 25.0)}]" $iterm
}

set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_*clock_root_out_regs $name] || [string match clkbuf_leaf_* $name]
      || [string match *cfg_clock_root* $name]} continue
  set output [$inst findITerm Y]
  set time [arrival $output]
  if {$time < $register_mean - 40.0} {
    lappend taps [list $output $time]
  }
}
if {[llength $taps] == 0} {
  utl::error FLW 905 "No register tree buffer leads the register mean by 40 ps."
}

# The nearest tap that leads a group by at least the given time
proc nearest_tap {taps location latest} {
  set nearest ""
  set distance 1e9
  foreach tap $taps {
    lassign $tap output time
    if {$time > $latest} continue
    lassign [centre $output] x y
    set d [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$d < $distance} {
      set nearest $tap
      set distance $d
    }
  }
  return $nearest
}

set port_groups {}
set count 0
dict for {cell pins} $groups {
  for {set first 0} {$first < [llength $pins]} {incr first 16} {
    set members [lrange $pins $first [expr {$first + 15}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set tap [nearest_tap $taps $location [expr {$register_mean - 40.0}]]
    set leaf [add_buffer BUFx4_ASAP7_75t_L $members $location clock_port_leaf_$count]
    set driver [add_buffer BUFx4_ASAP7_75t_L [list [$leaf findITerm A]] [centre [lindex $tap 0]] \
                  clock_port_driver_$count]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [[lindex $tap 0] getNet]
    lappend port_groups [list $count $driver $members $location $tap]
    incr count
  }
}

# A group that the nearest tap clocks after the mean moves to a nearer
# root by the time it is late, in rounds that share one timing update.
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  set updated {}
  foreach group $port_groups {
    lassign $group index driver members location tap
    set late [expr {[group_arrival $members] - ($register_mean - 5.0)}]
    if {$late > 0} {
      set earlier [nearest_tap $taps $location [expr {[lindex $tap 1] - $late - 10.0}]]
      if {$earlier ne ""} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect [[lindex $earlier 0] getNet]
        lassign [centre [lindex $earlier 0]] x y
        $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set tap $earlier
        incr moved
      }
    }
    lappend updated [list $index $driver $members $location $tap]
  }
  set port_groups $updated
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
set port_jobs [lmap group $port_groups {
  lassign $group index driver members location
  set leaf [$block findInst clock_port_leaf_$index]
  list clock_port_pad_$index [list [$leaf findITerm A]] $register_mean $location [list group_arrival $members]
}]

# Leaf buffers that gave all their registers away
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*clock_root_out_regs [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
  }
}
estimate_parasitics -placement
utl::info FLW 906 [format "%d port registers on %d leaves of their own, %d emptied leaves removed; before delay stages they arrive from %.1f to %.1f ps." \
                     [dict size $port_pins] $count $removed \
                     [tcl::mathfunc::min {*}[lmap job $port_jobs {{*}[lindex $job 4]}]] \
                     [tcl::mathfunc::max {*}[lmap job $port_jobs {{*}[lindex $job 4]}]]]
pad $port_jobs
trim [lmap job $port_jobs {list [lindex $job 0] [lindex $job 2] [lindex $job 4]}]
set register_mean [mean_arrival]
set port_times {}
foreach group $port_groups {
  foreach iterm [lindex $group 2] {
    lappend port_times [arrival $iterm]
  }
}
set over 0
foreach time $port_times {
  if {abs($time - $register_mean) > 42.7} {
    incr over
  }
}
utl::info FLW 907 [format "Port registers at %.1f to %.1f ps, %d more than 42.7 ps from the register mean %.1f ps." \
                     [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $over $register_mean]

# Partition and SRAM pins
set jobs {}
for {set column 0} {$column < 8} {incr column} {
  set location [centre $partition_pin($column)]
  lset location 1 [expr {[lindex $location 1] + 1.0}]
  lappend jobs [list clock_partition_pad_$column [list $partition_pin($column)] \
                  [expr {$register_mean - $partition_offset}] $location [list arrival $partition_pin($column)]]
  foreach side {tx rx} {
    lappend jobs [list clock_sram_${side}_pad_$column [list $sram_pin($column,$side)] \
                    [expr {$register_mean - $sram_offset($side)}] $sram_at($column,$side) \
                    [list arrival $sram_pin($column,$side)]]
  }
}
pad $jobs
trim [lmap job $jobs {list [lindex $job 0] [lindex $job 2] [lindex $job 4]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set register_mean [mean_arrival]
puts [format "== clock schedule (slow, placement parasitics): register mean %.1f ps, cfg register mean %.1f ps (corrected)" \
        $register_mean [cfg_mean_arrival]]
puts [format "%-36s %9s %9s %9s" pin arrival offset planned]
for {set column 0} {$column < 8} {incr column} {
  foreach {iterm planned} [list $partition_pin($column) [expr {-$partition_offset}] \
                             $sram_pin($column,tx) [expr {-$sram_offset(tx)}] \
                             $sram_pin($column,rx) [expr {-$sram_offset(rx)}]] {
    set time [arrival $iterm]
    puts [format "%-36s %9.1f %9.1f %9.1f" [pin_name $iterm] $time [expr {$time - $register_mean}] $planned]
  }
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
source flow/msl_top/scan_order.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# As flow/common/post_cts.tcl, with one exception for the flow's session
# only. With both corners loaded, OpenSTA gives the divided cfg_clk the
# other corner's latency up to the divider (at FF the capture clock came out
# 145 ps late on the trial placement), so every crossing between core_clk
# and cfg_clk showed setup and hold misses that one corner alone does not,
# and hold repair stopped at its buffer limit. The flow's repair leaves
# these crossings out. The sign-off constraints keep them, and sign-off
# times them one corner a session.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_false_path -from [get_clocks core_clk] -to [get_clocks {cfg_clk cfg_clk_out}]
set_false_path -from [get_clocks {cfg_clk cfg_clk_out}] -to [get_clocks core_clk]
estimate_parasitics -placement

# scan_mode is held by case analysis in both modes and selects the root
# clock muxes and the partitions' lane clocks. The port hold stages put a
# chain of four HB4xp67 on it, whose last stage drove both muxes and the
# eight partitions across the die with 6.3 ns of slew at SS (sign-off of
# run 11). It has no hold path at sign-off, so it has none here; its
# buffer tree comes from the placement (flow/msl_top/scan_mode.tcl).
set_false_path -hold -from [get_ports scan_mode]

source flow/common/port_hold.tcl

# A first pass goes on to routing even when the repair stops at its buffer
# limit, so that every miss is seen on the routed top.
#
# Setup is repaired first with the platform's cell list. Hold is then
# repaired with the delay cells HB1xp67 to HB4xp67 allowed as well (the
# platform bars every *xp* cell): the SRAM write buses need about 50 ps of
# hold at every corner, which took 6,744 BUFx2-sized buffers in run 07.
if {[catch {repair_timing_helper -setup} message]} {
  utl::warn FLW 949 "Setup repair stopped: $message"
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 949 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
