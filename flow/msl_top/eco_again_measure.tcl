# ============================================================================
# eco_again_measure.tcl : readings on the ECO's own routed database
# ============================================================================
# The ECO (flow/common/eco.tcl with flow/msl_top/eco_edits.tcl) measures
# the routed database once and makes all its edits from that reading: the
# hold cells that it takes out, the resizer's sizes, the port-leaf drivers
# and the buffers of long nets are not measured again. In run 14 sign-off
# then found hold misses that the ECO's reading had not shown (15 router
# inputs by up to 5.5 ps, 4 scan inputs in func by up to 1.6 ps). This
# script is the first step of the final stage: one session a mode
# (ECO_MODE) and a corner (CORNERS), on the ECO's database as the ECO wrote
# it (5_route_eco.odb) and its own extraction, with the mode's constraints
# less the scan_en case analysis (as in flow/common/eco.tcl). It writes
# again_MODE_CORNER.txt for flow/msl_top/eco_again.tcl, one record a line:
#
#   hold ENDPOINT SLACK STARTPIN   each endpoint below AGAIN_HOLD_WINDOW,
#                                  and the start of its worst path (the
#                                  repair stages those below
#                                  AGAIN_HOLD_MARGIN, and those behind a
#                                  slew buffer that it adds below
#                                  AGAIN_HOLD_MARGIN + AGAIN_SLEW_HOLD_PS)
#   setup ENDPOINT SLACK           slow corner: each endpoint below
#                                  AGAIN_SETUP_WINDOW
#   pin PIN SLACK                  each register output pin and input port:
#                                  its worst setup slack at the slow corner,
#                                  its worst hold slack at the fast one
#   slew NET SLEW SLACK            slow corner, func: each signal net with
#                                  a pin over AGAIN_SLEW, and the setup
#                                  slack at its driver
#   leaf INST EARLIEST LATEST      slow corner, func: the clock arrival of
#                                  the registers of each port-register leaf
#   mean CORE_MEAN                 slow corner, func: the core register mean
#   resize INST MASTER             slow corner, func: a cell that the
#                                  resizer sized up or gave another
#                                  threshold voltage for the endpoints below
#                                  AGAIN_SETUP_MARGIN (written after the
#                                  readings above, which it does not change)
#   end COUNT                      the number of records before it
#
# Times are in ps. Outside shift mode the scan inputs carry no data, and
# their endpoints are left out. A missing input stops the session.

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set mode    $::env(ECO_MODE)
set corner  $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 820 "eco_again_measure.tcl reads one corner a session, not '$corner'."
}
set tag ${mode}_$corner
if {![file exists $results/5_route_eco.odb]} {
  utl::error FLW 821 "No 5_route_eco.odb: the ECO's database was not kept."
}

set file [open flow/msl_top/constraints/$mode.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis [01] \[get_ports scan_en\]}]
if {[llength $kept] != [llength $lines] - 1} {
  utl::error FLW 822 "Expected one scan_en case analysis in flow/msl_top/constraints/$mode.sdc."
}
set file [open $results/again_$tag.sdc w]
puts $file [join $kept \n]
close $file

set ::clock_tree_built 1
load_design 5_route_eco.odb again_$tag.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/again_$tag.spef
read_spef -corner $corner $results/again_$tag.spef

set slow [expr {$corner eq "slow"}]
set records 0
set file [open $results/again_$tag.txt.part w]
proc record {line} {
  puts $::file $line
  incr ::records
}
proc db_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_full_name $pin]
}
proc skip_endpoint {name} {
  return [expr {$::mode ne "shift" && [regexp {/(SI|SE)$} $name]}]
}

set kind [expr {$slow ? "slack_max" : "slack_min"}]
foreach pin [all_registers -output_pins] {
  set slack [get_property $pin $kind]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
  record [format "pin %s %.2f" [db_name $pin] $slack]
}
foreach port [all_inputs -no_clocks] {
  set slack [get_property $port $kind]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
  record [format "pin %s %.2f" [get_full_name $port] $slack]
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $::env(AGAIN_HOLD_WINDOW)] {
  set name [db_name [get_property $path_end endpoint]]
  if {[skip_endpoint $name]} continue
  record [format "hold %s %.2f %s" $name [get_property $path_end slack] \
            [db_name [get_property $path_end startpoint]]]
}
if {$slow} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $::env(AGAIN_SETUP_WINDOW)] {
    set name [db_name [get_property $path_end endpoint]]
    if {[skip_endpoint $name]} continue
    record [format "setup %s %.2f" $name [get_property $path_end slack]]
  }
}
if {$slow && $mode eq "func"} {
  # Nets with a pin over AGAIN_SLEW at SS, but for clock nets and nets
  # from ports or blocks, with the setup slack at their driver
  set block [ord::get_db_block]
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(AGAIN_SLEW)} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set name [$net getName]
    if {![dict exists $slow_nets $name] || $slew > [lindex [dict get $slow_nets $name] 0]} {
      set driver_pins [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver_pins] != 1} {
        utl::error FLW 826 "Net $name over the slew limit has [llength $driver_pins] driver pins in the timer."
      }
      set slack [get_property [lindex $driver_pins 0] slack_max]
      if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
        set slack 1e6
      }
      dict set slow_nets $name [list $slew $slack]
    }
  }
  dict for {name entry} $slow_nets {
    record [format "slew %s %.2f %.2f" $name {*}$entry]
  }
  # Port-register leaves: the earliest and latest arrival of their
  # registers, and the core register mean
  sta::worst_slack_cmd max
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_port_leaf_* [[$driver getInst] getName]]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} continue
    dict lappend leaves [[$driver getInst] getName] [sta::time_sta_ui [dict get $times core_clk slow]]
  }
  dict for {leaf times} $leaves {
    record [format "leaf %s %.2f %.2f" $leaf [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  record [format "mean %.2f" [mean_clock_arrival core_clk slow]]
}

# Setup: the resizer, sizing and threshold voltage only, as in the ECO's
# own measure (flow/msl_top/eco_measure.tcl), for the endpoints that the
# ECO's edits left below AGAIN_SETUP_MARGIN; the repair takes its sizes.
if {$slow && $mode eq "func"} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(AGAIN_SETUP_MARGIN) -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      utl::error FLW 824 "The resizer added $name, which the repair cannot make again."
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $name]} {
      record [format "resize %s %s" $name $master]
      incr resized
    }
  }
  utl::info FLW 825 "Final-stage measure $tag: the resizer changed $resized cells."
}
puts $file "end $records"
close $file
file rename -force $results/again_$tag.txt.part $results/again_$tag.txt
utl::info FLW 823 "Final-stage measure $tag: $records records."
exit
