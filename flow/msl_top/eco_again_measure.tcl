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
#   hold ENDPOINT SLACK STARTPIN   each endpoint below AGAIN_HOLD_MARGIN,
#                                  and the start of its worst path
#   setup ENDPOINT SLACK           slow corner: each endpoint below
#                                  AGAIN_SETUP_WINDOW
#   pin PIN SLACK                  each register output pin and input port:
#                                  its worst setup slack at the slow corner,
#                                  its worst hold slack at the fast one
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
                    -endpoint_path_count 1 -slack_max $::env(AGAIN_HOLD_MARGIN)] {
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
puts $file "end $records"
close $file
file rename -force $results/again_$tag.txt.part $results/again_$tag.txt
utl::info FLW 823 "Final-stage measure $tag: $records records."
exit
