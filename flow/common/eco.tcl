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
# eco_TAG.slack (ECO_TAG, by default the mode). With ECO_ENDPOINTS, the hold
# slack of every endpoint below ECO_ENDPOINT_MARGIN goes to eco_TAG.hold and
# the setup slack of every endpoint below ECO_SETUP_WINDOW to eco_TAG.setup.
# With ECO_CLOCK_MEASURE, every clock pin over ECO_CLOCK_SLEW goes to
# eco_TAG.clock.
#
# ECO_STEP=repair: clock pins over the slew limit get a leaf buffer of their
# own (ECO_CLOCK_SLEW), delay stages go after the input buffer of every port
# below ECO_MARGIN in any measured mode (ECO_STAGE_MASTER, about
# ECO_STAGE_PS each at FF), and with ECO_ENDPOINTS ahead of every endpoint
# below ECO_ENDPOINT_MARGIN, as far as its setup slack allows; the level's
# own edits (ECO_TCL) are made, the scan-enable net is buffered, the new
# cells are legalized with every other cell locked, and the changed nets are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/eco_route.tcl

set results $::env(RESULTS_DIR)
set step    $::env(ECO_STEP)
set endpoints [expr {[info exists ::env(ECO_ENDPOINTS)] && $::env(ECO_ENDPOINTS)}]

proc input_ports {} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    lappend ports [get_full_name $port]
  }
  return $ports
}

# Endpoints are named as the database names them: INSTANCE/PIN or a port.
proc db_pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_full_name $pin]
}

# Outside shift mode the scan inputs of the scan flops carry no data, and
# sign-off holds scan_en at 0, so their paths are left to the shift
# session.
proc write_endpoints {path kind limit mode} {
  set file [open $path w]
  set count 0
  foreach timing_path [find_timing_paths -path_delay $kind -group_path_count 1000000 \
                         -endpoint_path_count 1 -slack_max $limit] {
    set slack [get_property $timing_path slack]
    set name [db_pin_name [get_property $timing_path endpoint]]
    if {$mode ne "shift" && [regexp {/(SI|SE)$} $name]} continue
    puts $file [format "%s %.2f" $name $slack]
    incr count
  }
  close $file
  return $count
}

# Worst slack of each name over a list of files of "NAME SLACK" lines
proc read_worst {paths} {
  set worst [dict create]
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
  return $worst
}

# One set of extraction rules serves both corners. Read without -corner,
# the fast corner's hold came out about 10 ps worse than sign-off's on the
# partition of run 06.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc instance_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New and resized cells are legalized with every other cell locked, the
# nets on them and the nets that the edits name lose their wires, and
# those are routed again.
proc route_changes {block before output} {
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
  # With ECO_ROUTE_HELD=1 the changed nets are routed in a scratch session
  # in which every other wire is held (eco_route.tcl), so that a small ECO
  # on the top does not cost a route of the whole die. Markers that it
  # leaves still go to the rounds of route_markers.tcl, which route here.
  if {[info exists ::env(ECO_ROUTE_HELD)] && $::env(ECO_ROUTE_HELD)} {
    route_held $block [unrouted_nets $block] $::env(RESULTS_DIR)/eco_held $route_args
  } else {
    # The router can stop with DRT-1231 (a pin without access point) on a
    # net that was not touched, as it did in its third iteration on the
    # routed top (run 09). The named pins' nets lose their wires too, and the
    # route starts again.
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                           -output_maze $::env(RESULTS_DIR)/maze.log {*}$route_args -verbose 1} message]
      set route_log [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if {[llength $pins] == 0 || $attempt == 2} {
        error $message
      }
      foreach {match pin} $pins {
        regexp {^(.+)/([^/]+)$} $pin -> inst_name terminal
        set net [[[$block findInst $inst_name] findITerm $terminal] getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        utl::warn FLW 908 "No access point at $pin: wires of [$net getName] destroyed, routing again."
      }
    }
  }
  source flow/common/route_markers.tcl

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/$output
}

# Clock pins over the slew limit, as the measure step found them on the
# extracted layout (eco_*.clock), get a clone of their leaf buffer placed
# at their centre and driven from the same net. The repair session itself
# is not extracted: after extract_parasitics the detailed router took the
# whole top as unrouted (run 09).
proc clone_slow_leaves {block results} {
  set clock_paths [glob -nocomplain $results/eco_*.clock]
  if {[llength $clock_paths] == 0} {
    utl::error FLW 969 "No measured clock slew in $results."
  }
  set slow_sinks [dict create]
  foreach path $clock_paths {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {$line eq ""} continue
      if {![regexp {^(\S+)/(\S+) (-?[0-9.]+)$} $line -> inst_name pin_name slew]} {
        utl::error FLW 968 "Unparsed line in $path: $line"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        utl::error FLW 975 "Clock sink $inst_name/$pin_name is not in the database."
      }
      set iterm [$inst findITerm $pin_name]
      dict lappend slow_sinks [[$iterm getNet] getName] $iterm
    }
    close $file
  }
  set cloned 0
  dict for {name sinks} $slow_sinks {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      utl::warn FLW 995 "Clock net $name over the slew limit has no buffer driver; left as it is."
      continue
    }
    set leaf [$driver getInst]
    # Where every sink is slow, the farther half moves, so that the leaf
    # keeps a load.
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {[llength $sinks] == $loads && $loads > 1} {
      lassign [$driver getAvgXY] ok leaf_x leaf_y
      set ranked {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend ranked [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $iterm]
      }
      set ranked [lsort -integer -index 0 -decreasing $ranked]
      set sinks [lmap item [lrange $ranked 0 [expr {$loads / 2 - 1}]] { lindex $item 1 }]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set clone [odb::dbInst_create $block [$leaf getMaster] eco_clock_${cloned}]
    $clone setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block eco_clock_${cloned}_out]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$leaf findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lappend ::eco_touched_nets $name [[[$leaf findITerm A] getNet] getName]
    utl::info FLW 996 "Clock net $name over the slew limit: [llength $sinks] sinks moved to eco_clock_${cloned}."
    incr cloned
  }
  utl::info FLW 997 "$cloned leaf buffers cloned for clock slew."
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
  extract_corners $results/eco_$tag.spef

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
  if {[info exists ::env(ECO_CLOCK_MEASURE)] && $::env(ECO_CLOCK_MEASURE)} {
    set file [open $results/eco_$tag.clock w]
    set slow 0
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} continue
      puts $file [format "%s %.1f" [db_pin_name $pin] $slew]
      incr slow
    }
    close $file
    utl::info FLW 974 "ECO measure $tag: $slow clock pins over $::env(ECO_CLOCK_SLEW) ps."
  }
  if {$endpoints} {
    set held [write_endpoints $results/eco_$tag.hold min $::env(ECO_ENDPOINT_MARGIN) $mode]
    set tight [write_endpoints $results/eco_$tag.setup max $::env(ECO_SETUP_WINDOW) $mode]
    utl::info FLW 998 "ECO measure $tag: $held endpoints below the hold margin, $tight below the setup window."
  }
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
set paths {}
foreach mode $::env(ECO_MODES) {
  set found [glob -nocomplain $results/eco_$mode.slack $results/eco_${mode}_*.slack]
  if {[llength $found] == 0} {
    utl::error FLW 983 "No measured slack for mode $mode in $results."
  }
  lappend paths {*}$found
}
set worst [read_worst $paths]

set before [instance_masters $block]

remove_fillers
global_route -start_incremental
set ::eco_touched_nets {}

if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  clone_slow_leaves $block $results
}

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

# Delay stages ahead of each endpoint below the hold margin, as many as its
# setup slack at the slow corner allows. An endpoint's stages delay every
# path into it, so one whose short and long paths leave no window between
# them keeps part of its miss, and is listed.
if {$endpoints} {
  set hold_paths [glob -nocomplain $results/eco_*.hold]
  set setup_paths [glob -nocomplain $results/eco_*.setup]
  if {[llength $hold_paths] == 0 || [llength $setup_paths] == 0} {
    utl::error FLW 999 "No measured endpoint slack in $results."
  }
  set hold [read_worst $hold_paths]
  set setup [read_worst $setup_paths]
  set endpoint_master [[ord::get_db] findMaster $::env(ECO_ENDPOINT_MASTER)]
  if {$endpoint_master eq "NULL"} {
    utl::error FLW 980 "ECO stage $::env(ECO_ENDPOINT_MASTER) is not in the loaded libraries."
  }
  set staged 0
  set short 0
  set stage_count 0
  set endpoint_margin $::env(ECO_ENDPOINT_MARGIN)
  dict for {name slack} $hold {
    if {$slack >= $endpoint_margin} continue
    set port_net ""
    if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        utl::error FLW 979 "Endpoint $name is not in the database."
      }
      set load [$inst findITerm $pin_name]
      lassign [$load getAvgXY] ok x y
      set net [$load getNet]
      if {$net eq "NULL"} continue
    } else {
      set load [$block findBTerm $name]
      if {$load eq "NULL"} {
        utl::error FLW 979 "Endpoint $name is not in the database."
      }
      # An output port keeps its net, which the netlist names after the
      # port: moved onto a new net, the port and the old net met again
      # under one name in the written netlist, with the stage in a loop
      # between two drivers (28 lane outputs of the partition, run 10).
      # The port's driver moves onto a new net instead, and the stages
      # drive the port's own net.
      set port_net [$load getNet]
      if {$port_net eq "NULL" || [$port_net getFirstOutput] eq "NULL"} continue
      lassign [$load getFirstPinLocation] ok x y
    }
    set needed [expr {int(ceil(($endpoint_margin - $slack) / $::env(ECO_ENDPOINT_PS)))}]
    set allowed $needed
    if {[dict exists $setup $name]} {
      set room [expr {[dict get $setup $name] - $::env(ECO_SETUP_MARGIN)}]
      set allowed [expr {max(0, int(floor($room / $::env(ECO_ENDPOINT_SLOW_PS))))}]
    }
    set stages [expr {min($needed, $allowed, $::env(ECO_ENDPOINT_MAX))}]
    if {$stages < $needed} {
      utl::info FLW 978 [format "Endpoint %s: %.2f ps of hold slack, %d of %d stages within its setup slack." \
                           $name $slack $stages $needed]
      incr short
    }
    if {$port_net ne "" && $stages > 0} {
      set net [odb::dbNet_create $block eco_endpoint_${stage_count}_in]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set inst_name "eco_endpoint_${stage_count}"
      set inst [odb::dbInst_create $block $endpoint_master $inst_name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$stage == 0 && $port_net ne ""} {
        set new_net $port_net
      } else {
        set new_net [odb::dbNet_create $block ${inst_name}_out]
      }
      if {$stage == 0 && $port_net eq ""} {
        $load disconnect
        $load connect $new_net
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new_net
      if {$stage > 0} {
        [$previous findITerm A] disconnect
        [$previous findITerm A] connect $new_net
      }
      set previous $inst
      incr stage_count
    }
    if {$stages > 0} {
      incr staged
    }
  }
  utl::info FLW 977 "Added $stage_count endpoint stages at $staged endpoints; $short endpoints short of the margin."
}

# Edits of the level's own (ECO_TCL), which name the nets they reconnect in
# ::eco_touched_nets.
if {[info exists ::env(ECO_TCL)] && $::env(ECO_TCL) ne ""} {
  source $::env(ECO_TCL)
}

# The scan enable is held by case analysis in the flow's constraints, which
# keeps repair off its net. Freed here, the net is buffered for slew.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design_helper
global_connect

route_changes $block $before 5_route.odb
