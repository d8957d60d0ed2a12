# ============================================================================
# eco.tcl : last repairs on the routed database
# ============================================================================
# The flow repairs one mode, with placement parasitics. On the routed
# partition of run 06, sign-off found hold misses at lane inputs (1.0 ps in
# func, 8.4 ps in shift, where scan_clk's mean arrival counts over both lane
# domains) and an unbuffered scan-enable net (held by case analysis in the
# flow, so never repaired). This stage mends both on the routed database and
# routes only what it changed.
#
# ECO_STEP=measure, one session a mode (ECO_MODE, ECO_SDC) and, where the
# level asks for it, a corner (CORNERS): the routed database is extracted
# and each input port's hold slack over the loaded corners is written to
# eco_TAG.slack (ECO_TAG, by default the mode).
#
# ECO_STEP=repair: delay stages go after the input buffer of every port
# below ECO_MARGIN in any measured mode (ECO_STAGE_MASTER, about
# ECO_STAGE_PS each at FF), the level's own edits (ECO_TCL) are made, the
# scan-enable net is buffered, the new cells are legalized with every other
# cell locked, and the changed nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set step    $::env(ECO_STEP)

proc input_ports {} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    lappend ports [get_full_name $port]
  }
  return $ports
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------
if {$step eq "measure"} {
  set mode $::env(ECO_MODE)
  set tag  $mode
  if {[info exists ::env(ECO_TAG)]} {
    set tag $::env(ECO_TAG)
  }
  set ::clock_tree_built 1
  # OpenROAD's timer passes no edge through a clock gate whose test enable
  # is held at 1, so with scan_en held the registers behind gates are
  # untimed in shift mode and left out of the mean arrival that the port
  # budgets count from. It also takes the D pins of scan flops as disabled.
  # The sign-off timer times both. The mode's constraints are therefore
  # read without the scan_en case analysis.
  set file [open $::env(ECO_SDC)]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis [01] \[get_ports scan_en\]}]
  if {[llength $kept] != [llength $lines] - 1} {
    utl::error FLW 990 "Expected one scan_en case analysis in $::env(ECO_SDC)."
  }
  set file [open $results/eco_$tag.sdc w]
  puts $file [join $kept \n]
  close $file
  load_design 5_4_routed.odb eco_$tag.sdc
  set_propagated_clock [all_clocks]
  # One set of extraction rules serves both corners. Read without -corner,
  # the fast corner's hold came out about 10 ps worse than sign-off's on the
  # partition of run 06.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/eco_$tag.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/eco_$tag.spef
  }

  set file [open $results/eco_$tag.slack w]
  set count 0
  foreach name [input_ports] {
    if {$name eq "scan_en"} continue
    set slack [get_property [get_ports $name] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    # A port under case analysis has no path, yet reads a slack of 0.
    if {$slack < $::env(ECO_MARGIN)
        && [llength [find_timing_paths -from [get_ports $name] -path_delay min]] == 0} {
      continue
    }
    puts $file [format "%s %.2f" $name $slack]
    incr count
  }
  close $file
  utl::info FLW 981 "ECO measure $tag: hold slack of $count input ports written."
  exit
}

if {$step ne "repair"} {
  utl::error FLW 982 "ECO_STEP is measure or repair, not $step."
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
file copy -force $::env(CONSTRAINTS) $results/eco_repair.sdc
load_design 5_4_routed.odb eco_repair.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Worst measured slack of each port over the modes
set worst {}
set paths {}
foreach mode $::env(ECO_MODES) {
  set found [glob -nocomplain $results/eco_$mode.slack $results/eco_${mode}_*.slack]
  if {[llength $found] == 0} {
    utl::error FLW 983 "No measured slack for mode $mode in $results."
  }
  lappend paths {*}$found
}
foreach path $paths {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
      utl::error FLW 984 "Unparsed line in $path: $line"
    }
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  close $file
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Delay stages at ports, ahead of all the port's loads, as in port_hold.tcl
set master [[ord::get_db] findMaster $::env(ECO_STAGE_MASTER)]
if {$master eq "NULL"} {
  utl::error FLW 985 "ECO stage $::env(ECO_STAGE_MASTER) is not in the loaded libraries."
}
set margin $::env(ECO_MARGIN)
set added 0
set ports 0
dict for {name slack} $worst {
  if {$slack >= $margin} continue
  set stages [expr {int(ceil(($margin - $slack) / $::env(ECO_STAGE_PS)))}]
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  }
  if {[llength $loads] == 0} continue
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst_name "eco_hold_${added}"
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${inst_name}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    set loads [list [$inst findITerm A]]
    incr added
  }
  incr ports
  utl::info FLW 986 [format "Port %s: %.2f ps of hold slack, %d stages." $name $slack $stages]
}
utl::info FLW 987 "Added $added delay stages at $ports input ports."

# Edits of the level's own (ECO_TCL), which name the nets they reconnect in
# ::eco_touched_nets.
set ::eco_touched_nets {}
if {[info exists ::env(ECO_TCL)] && $::env(ECO_TCL) ne ""} {
  source $::env(ECO_TCL)
}

# The scan enable is held by case analysis in the flow's constraints, which
# keeps repair off its net. Freed here, the net is buffered for slew.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design_helper
global_connect

# Only new and resized cells move.
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_insts $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 988 "[llength $new_insts] new or resized cells after the repair."

# Nets on a new or resized cell lose their wires and are routed again.
set rerouted 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
foreach name [lsort -unique $::eco_touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 989 "Wires of $rerouted nets destroyed for routing."

global_route -end_incremental

# As the flow's detailed route, then the marker rounds of route_markers.tcl
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $results/maze.log {*}$route_args -verbose 1
source flow/common/route_markers.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/5_route.odb
