# ============================================================================
# eco_again.tcl : hold repair on the ECO's own routed database
# ============================================================================
# The second step of the final stage. It reads the readings of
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
        default {
          utl::error FLW 832 "Unparsed record in $path: $line"
        }
      }
    }
  }
}
set endpoints [lsort -unique [concat [dict keys $hold_fast] [dict keys $hold_slow]]]
utl::info FLW 833 "Final-stage readings: [llength $endpoints] endpoints below $::env(AGAIN_HOLD_MARGIN) ps of hold at SS or FF."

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
proc needed {name} {
  set count 0
  foreach {table step} [list $::hold_fast $::fast_ps $::hold_slow $::slow_ps] {
    if {[dict exists $table $name]} {
      set slack [lindex [dict get $table $name] 0]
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
    set start_need [expr {int(ceil(($margin - [dict get $pin_hold $start]) / $fast_ps))}]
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
# Route
# ----------------------------------------------------------------------------
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[string match again_hold_* [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
utl::info FLW 839 "[llength $new_cells] new cells, wires of $rerouted nets destroyed for routing."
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
if {[llength $new_cells]} {
  route_held $block [unrouted_nets $block] $results/again_held $route_args
  source flow/common/route_markers.tcl
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/5_route_again.odb
exit
