# ============================================================================
# eco_trim.tcl : the skew schedule trimmed on the routed top
# ============================================================================
# The tree stage sets the schedule on placement parasitics. On the routed
# tops of runs 11 and 12 the scheduled pins then landed up to 22.9 ps from
# plan at SS, and the cfg registers 34.5 and 137.6 ps after the core
# register mean, against 15 ps each. This step measures them on the routed
# database's extraction at SS, in a session of the slow corner alone
# (CORNERS=slow), and trims them by measurement, ahead of the ECO's hold
# and setup measurements, which then read the trimmed tree:
#
#   - each partition and SRAM clock pin against the core register mean less
#     its planned offset (the partition's insertion from its slow timing
#     view, the sram_offset lines of flow/msl_top/clock_schedule.tcl), on its
#     pad stages (clock_partition_pad_<s>_<k>, clock_sram_<side>_pad_<s>_<k>);
#   - the cfg register mean against the core register mean, on the delay
#     stages after the cfg clock mux (cfg_clock_delay_<k>).
#
# A job more than 10 ps early gains a stage for every stage delay it is
# early (the chain's own mean stage delay on the extraction), one more than
# 10 ps late loses its last stages the same way, and then the stage next to
# its loads takes the master, among seven buffers, that lands it closest.
#
# In shift mode scan_clk reaches both clock muxes directly, so the cfg
# registers lose the divider's delay against the core registers: on run 14's
# route the cfg register mean stood 57.1 ps ahead of the core mean at SS in
# shift (30.8 ps at FF), against 35.7 ps after it in func, and the cfg to
# core paths missed hold at FF in shift alone (u_cfg_regs.events_clear into
# u_status.irq_request, -25.6 ps). A trim that lands cfg earlier in func
# widens that gap. The cfg mux's scan clock input (B1) therefore gets delay
# stages (cfg_scan_delay_<k>) for the difference between the modes, so that
# cfg stands against core in shift as it does in func. The trees after the
# two muxes are the same in both modes, so the difference is read at the
# mux outputs: (cfg mux - core mux) in func less the same in shift.
#
# Three sessions (ECO_BEFORE_STEP). In the first (measure), the timer reads
# each edit on the extraction, the new and changed nets unannotated, and
# the edits are written in their order to eco_trim.edits, with the mux
# outputs' func arrivals in eco_trim.func; the session writes no database.
# In the second (shift), on the same extraction with the shift constraints,
# the scan-input stages are chosen and written to eco_trim_shift.edits. In
# the third (edit), which is not extracted, the edits of both are made
# again on the routed database, the changed cells are legalized with every
# other cell locked, and their nets are routed again with every other wire
# held. Routed in the session that it had extracted, the trim of run 13
# left a database with over 10,000 shorts in the router's rule check
# (review R56).
#
# Reads $RESULTS_DIR/5_4_untrimmed.odb when that exists, else
# 5_4_routed.odb, which it keeps as 5_4_untrimmed.odb; the edit step writes
# 5_4_routed.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/eco_route.tcl
source /opt/signoff/sdc.tcl

set results $::env(RESULTS_DIR)
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 870 "The trim measures at the slow corner alone: CORNERS is $::env(CORNERS)."
}
set step $::env(ECO_BEFORE_STEP)
if {$step ni {measure shift edit}} {
  utl::error FLW 864 "ECO_BEFORE_STEP is measure, shift or edit, not $step."
}

# ----------------------------------------------------------------------------
# Routed top and its extraction
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set input 5_4_routed.odb
if {[file exists $results/5_4_untrimmed.odb]} {
  set input 5_4_untrimmed.odb
}
if {$step eq "shift"} {
  # OpenROAD's timer passes no edge through a clock gate whose test enable
  # is held at 1 (flow/common/eco.tcl): the shift constraints are read
  # without the scan_en case analysis.
  set file [open flow/msl_top/constraints/shift.sdc]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis [01] \[get_ports scan_en\]}]
  if {[llength $kept] != [llength $lines] - 1} {
    utl::error FLW 857 "Expected one scan_en case analysis in flow/msl_top/constraints/shift.sdc."
  }
  # The forwarded clock cfg_clk_out has the cfg mux's output as its source:
  # with it defined, the timer crashed (signal 11 in its generated clock
  # search) once a stage went in ahead of the mux. Nothing here reads it.
  set without {}
  set skipping 0
  foreach line $kept {
    if {[regexp {^\s*create_generated_clock -name cfg_clk_out} $line]} {
      set skipping 1
    }
    if {!$skipping} {
      lappend without $line
    } elseif {![regexp {\\\s*$} $line]} {
      set skipping 0
    }
  }
  if {[llength $without] != [llength $kept] - 2} {
    utl::error FLW 847 "Expected the two lines of cfg_clk_out's generated clock in flow/msl_top/constraints/shift.sdc."
  }
  set file [open $results/eco_trim_shift.sdc w]
  puts $file [join $without \n]
  close $file
  load_design $input eco_trim_shift.sdc
} else {
  file copy -force flow/msl_top/constraints/func.sdc $results/eco_trim.sdc
  load_design $input eco_trim.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Edits, in their order, for the edit session
set ::trim_edits {}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc find_iterm {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]
      || [set inst [[ord::get_db_block] findInst $inst_name]] eq "NULL"
      || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 863 "Trim edit names $name, which is not in the database."
  }
  return [$inst findITerm $pin_name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 862 "Trim edit names $name, which is not in the database."
  }
  return $inst
}

proc extract_slow {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
}
if {$step eq "measure"} {
  extract_slow $results/eco_trim.spef
} elseif {$step eq "shift"} {
  # The same database as the measure session's, so its extraction
  if {![file exists $results/eco_trim.spef] || ![file exists $results/eco_trim.func]} {
    utl::error FLW 856 "The trim's shift session needs the measure session's eco_trim.spef and eco_trim.func."
  }
  read_spef -corner slow $results/eco_trim.spef
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc clock_time {iterm clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock slow]} {
    utl::error FLW 871 "[pin_name $iterm] has no $clock arrival at the slow corner: $times"
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Clock muxes: the arrival of a clock at a mux output at the slow corner
set cfg_mux  u_clock_reset.u_cfg_clock_mux.u_mux
set core_mux u_clock_reset.u_core_clock_mux.u_mux
proc mux_time {mux clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $mux/Y] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock slow]} {
    utl::error FLW 855 "$mux/Y has no $clock arrival at the slow corner: $times"
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Stages between the scan clock's net and the cfg mux's scan input B1,
# beside the mux, named cfg_scan_delay_<k> from the mux outwards
proc add_scan_stage {master_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $::cfg_mux]
  set pin [$mux findITerm B1]
  set net [$pin getNet]
  set index 0
  while {[$block findInst cfg_scan_delay_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] cfg_scan_delay_$index]
  lassign [$mux getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block cfg_scan_delay_${index}_out]
  $new_net setSigType CLOCK
  # The new stage goes next to the mux: it takes over the mux pin, and the
  # stages before it feed it.
  $pin disconnect
  $pin connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  return [list [$net getName] [$new_net getName]]
}

if {$step eq "shift"} {
  set file [open $results/eco_trim.func]
  set func_gap [string trim [read $file]]
  close $file
  if {![string is double -strict $func_gap]} {
    utl::error FLW 854 "eco_trim.func holds no number: $func_gap"
  }
  proc pin_time {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times scan_clk slow]} {
      utl::error FLW 846 "$name has no scan_clk arrival at the slow corner: $times"
    }
    return [sta::time_sta_ui [dict get $times scan_clk slow]]
  }
  # The stages' delay: the mux output less the first stage's input, against
  # the mux output less its scan input before. The net from the scan clock's
  # input buffer loses its annotation once a stage goes on it (about 40 ps
  # of wire to the mux on run 13's route), and reaches the first stage
  # beside the mux as it reached the mux.
  set before_delay [expr {[pin_time $cfg_mux/Y] - [pin_time $cfg_mux/B1]}]
  proc added {} {
    return [expr {[pin_time $::cfg_mux/Y] - [pin_time cfg_scan_delay_0/A] - $::before_delay}]
  }
  set before_gap [expr {[mux_time $cfg_mux scan_clk] - [mux_time $core_mux scan_clk]}]
  set goal [expr {$func_gap - $before_gap}]
  utl::info FLW 853 [format "cfg mux less core mux at SS: %.1f ps in func, %.1f ps in shift; %.1f ps to add at the cfg mux's scan input." \
                       $func_gap $before_gap $goal]
  # Whole stages of the chain master while they bring the gap closer, then
  # the stage next to the mux takes the master that lands it closest.
  set master_name $::env(ECO_SHIFT_STAGE)
  set stages {}
  set now 0.0
  while {$goal - $now > 0} {
    add_scan_stage $master_name
    set next [added]
    if {abs($goal - $next) >= abs($goal - $now)} {
      # One stage too many: take it out again
      set inst [$block findInst cfg_scan_delay_[llength $stages]]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set pin [[$block findInst $cfg_mux] findITerm B1]
      $pin disconnect
      $pin connect $input
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      break
    }
    set now $next
    lappend stages $master_name
    if {[llength $stages] > 20} {
      utl::error FLW 852 "The cfg mux's scan input took over 20 stages without reaching $goal ps."
    }
  }
  if {[llength $stages]} {
    set masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_SL
                 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
    set last [$block findInst cfg_scan_delay_[expr {[llength $stages] - 1}]]
    set best ""
    foreach candidate $masters {
      $last swapMaster [[ord::get_db] findMaster $candidate]
      set miss [expr {abs($goal - [added])}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $candidate]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lset stages end [lindex $best 1]
    set now [added]
  }
  utl::info FLW 851 [format "%d stages at the cfg mux's scan input (%s): %.1f ps added for %.1f ps, on the extraction with the new nets unannotated." \
                       [llength $stages] [join $stages " "] $now $goal]
  set file [open $results/eco_trim_shift.edits w]
  foreach master_name $stages {
    puts $file [list scan $master_name]
  }
  puts $file "end [llength $stages]"
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set file [open flow/msl_top/clock_schedule.tcl]
set schedule [read $file]
close $file
foreach side {tx rx} {
  if {![regexp -line "^\\s*set\\s+sram_offset\\($side\\)\\s+(\[0-9.\]+)\\s*\$" $schedule -> offset($side)]} {
    utl::error FLW 872 "No 'set sram_offset($side)' line in flow/msl_top/clock_schedule.tcl."
  }
}
set file [open $::env(SECTION_INSERTION)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2 && [lindex $line 0] eq "core_clk"} {
    set offset(partition) [lindex $line 1]
  }
}
close $file
if {![info exists offset(partition)]} {
  utl::error FLW 873 "No core_clk line in $::env(SECTION_INSERTION)."
}

# A job: label, chain prefix, the loads of the chain's first stage when it
# has none, the measure, and the target (a script of the core mean).
set jobs {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "msl_section" && [regexp {^u_section([0-7])$} [$inst getName]]} {
    set column [string index [$inst getName] end]
    set iterm [$inst findITerm core_clk]
    lappend jobs [list partition_$column clock_partition_pad_$column [list $iterm] \
                    [list clock_time $iterm core_clk] [list expr "\$mean - $offset(partition)"]]
  } elseif {$master_name eq "fakeram7_64x256" && [regexp {^u_(tx|rx)_buffer([0-7])\.} [$inst getName]]} {
    regexp {^u_(tx|rx)_buffer([0-7])\.} [$inst getName] -> side column
    set iterm [$inst findITerm clk]
    lappend jobs [list sram_${side}_$column clock_sram_${side}_pad_$column [list $iterm] \
                    [list clock_time $iterm core_clk] [list expr "\$mean - $offset($side)"]]
  }
}
if {[llength $jobs] != 24} {
  utl::error FLW 874 "Expected 24 scheduled pins, found [llength $jobs]."
}
set cfg_root [$block findInst cfg_clock_root]
if {$cfg_root eq "NULL"} {
  utl::error FLW 869 "No cfg_clock_root."
}
lappend jobs [list cfg cfg_clock_delay [list [$cfg_root findITerm A]] \
                [list mean_clock_arrival cfg_clk slow] [list expr {$mean}]]

# Stages of a chain, the one next to its loads first
proc chain {prefix} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] -> index]} {
      lappend stages [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $stages] {lindex $entry 1}]
}

proc report_jobs {jobs title} {
  set mean [mean_clock_arrival core_clk slow]
  utl::info FLW 868 [format "%s: core register mean %.1f ps at SS." $title $mean]
  set worst 0.0
  foreach job $jobs {
    lassign $job label prefix loads measure target
    set time [{*}$measure]
    set error [expr {$time - [{*}$target]}]
    set worst [expr {max($worst, abs($error))}]
    utl::info FLW 867 [format "  %-12s %8.1f ps, %+6.1f ps from plan, %d stages" $label $time $error \
                         [llength [chain $prefix]]]
  }
  return $worst
}
if {$step eq "measure"} {
  set worst_before [report_jobs $jobs "Before the trim"]
  # The gap between the mux outputs in func, for the shift session; the
  # trim's stages sit after the mux and leave it as it is.
  set file [open $results/eco_trim.func w]
  puts $file [format "%.3f" [expr {[mux_time $cfg_mux cfg_clk] - [mux_time $core_mux core_clk]}]]
  close $file
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set touched {}

proc remove_stage {inst} {
  lappend ::trim_edits [list remove [$inst getName]]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return [$input getName]
}

# A stage added at the source end of the chain, beside its last stage
proc add_stage {prefix loads master_name} {
  lappend ::trim_edits [list add $prefix [lmap iterm $loads {iterm_name $iterm}] $master_name]
  set block [ord::get_db_block]
  set stages [chain $prefix]
  set index 0
  if {[llength $stages]} {
    regexp {_([0-9]+)$} [[lindex $stages end] getName] -> last
    set index [expr {$last + 1}]
    set loads [list [[lindex $stages end] findITerm A]]
  }
  set net [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$index]
  # Beside the chain's last stage, or beside the net's driver where the
  # load is a macro pin
  set beside [[lindex $loads 0] getInst]
  if {[[$beside getMaster] isBlock]} {
    set beside [[$net getFirstOutput] getInst]
  }
  lassign [$beside getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${prefix}_${index}_out]
  $new_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  return [list [$net getName] [$new_net getName]]
}

if {$step eq "edit"} {
  # The measure session's edits, made again in their order
  set file [open $results/eco_trim.edits]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines end] ne "end [expr {[llength $lines] - 1}]"} {
    utl::error FLW 861 "eco_trim.edits ends without its count of edits."
  }
  foreach edit [lrange $lines 0 end-1] {
    switch -- [lindex $edit 0] {
      remove { lappend touched [remove_stage [find_inst [lindex $edit 1]]] }
      add {
        lassign $edit kind prefix load_names master_name
        lappend touched {*}[add_stage $prefix [lmap name $load_names {find_iterm $name}] $master_name]
      }
      swap {
        lassign $edit kind name master_name
        [find_inst $name] swapMaster [[ord::get_db] findMaster $master_name]
      }
      default { utl::error FLW 860 "Unparsed trim edit: $edit" }
    }
  }
  utl::info FLW 859 "[llength $lines] lines of trim edits made again."
  # The shift session's stages at the cfg mux's scan input, from the mux
  # outwards
  set file [open $results/eco_trim_shift.edits]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines end] ne "end [expr {[llength $lines] - 1}]"} {
    utl::error FLW 850 "eco_trim_shift.edits ends without its count of edits."
  }
  set scan_stages 0
  foreach edit [lrange $lines 0 end-1] {
    if {[lindex $edit 0] ne "scan" || [[ord::get_db] findMaster [lindex $edit 1]] eq "NULL"} {
      utl::error FLW 849 "Unparsed shift edit: $edit"
    }
    lappend touched {*}[add_scan_stage [lindex $edit 1]]
    incr scan_stages
  }
  utl::info FLW 848 "$scan_stages stages made again at the cfg mux's scan input."
} else {
set masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R
             BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L}
set mean [mean_clock_arrival core_clk slow]
foreach job $jobs {
  lassign $job label prefix loads measure target
  set goal [{*}$target]
  set stages [chain $prefix]
  # The chain's mean stage delay on the extraction
  set step 25.0
  if {[llength $stages] >= 1} {
    set clock [expr {$label eq "cfg" ? "cfg_clk" : "core_clk"}]
    set first_time [clock_time [[lindex $stages end] findITerm A] $clock]
    set last_time  [clock_time [[lindex $stages 0] findITerm Y] $clock]
    set step [expr {max(10.0, ($last_time - $first_time) / [llength $stages])}]
  }
  set master_name [expr {[llength $stages] ? [[[lindex $stages end] getMaster] getName] : "BUFx4_ASAP7_75t_L"}]
  for {set round 0} {$round < 6} {incr round} {
    set early [expr {$goal - [{*}$measure]}]
    if {$early > 10.0 && $early > 0.6 * $step} {
      set count [expr {max(1, round($early / $step))}]
      for {set i 0} {$i < $count} {incr i} {
        lappend touched {*}[add_stage $prefix $loads $master_name]
      }
    } elseif {$early < -10.0 && -$early > 0.6 * $step && [llength [chain $prefix]]} {
      set count [expr {max(1, round(-$early / $step))}]
      for {set i 0} {$i < $count && [llength [chain $prefix]]} {incr i} {
        lappend touched [remove_stage [lindex [chain $prefix] end]]
      }
    } else {
      break
    }
  }
  # The stage next to the loads takes the master that lands the job closest.
  set stages [chain $prefix]
  if {[llength $stages] && abs($goal - [{*}$measure]) > 3.0} {
    set stage [lindex $stages 0]
    set best [list [expr {abs($goal - [{*}$measure])}] [[$stage getMaster] getName]]
    foreach candidate $masters {
      $stage swapMaster [[ord::get_db] findMaster $candidate]
      set miss [expr {abs($goal - [{*}$measure])}]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $candidate]
      }
    }
    $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lappend ::trim_edits [list swap [$stage getName] [lindex $best 1]]
  }
}
set worst_edited [report_jobs $jobs "After the edits, on the extraction with the new nets unannotated"]
set file [open $results/eco_trim.edits w]
foreach edit $::trim_edits {
  puts $file $edit
}
puts $file "end [llength $::trim_edits]"
close $file
utl::info FLW 858 [format "Schedule trim: worst miss %.1f ps before, %.1f ps on the edits; %d edits written." \
                     $worst_before $worst_edited [llength $::trim_edits]]
exit
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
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
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 866 "[llength $new_insts] new or resized cells, [llength $touched] nets routed again."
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
if {[llength $touched]} {
  route_held $block [unrouted_nets $block] $results/eco_trim_held $route_args
  source flow/common/route_markers.tcl
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![file exists $results/5_4_untrimmed.odb]} {
  file copy $results/5_4_routed.odb $results/5_4_untrimmed.odb
}
write_db $results/5_4_routed.odb
