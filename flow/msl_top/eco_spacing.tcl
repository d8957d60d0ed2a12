# ============================================================================
# eco_spacing.tcl : corner spacing of the ECO's held route
# ============================================================================
# The ECO routes its changed nets with every other routed net held as
# special wiring (flow/common/eco_route.tcl), and the router does not keep
# corner spacing against special wiring: the top of run 11 came out of its
# ECO with 0 router markers and 93 corner spacing errors in sign-off (M2 to
# M4), each between two signal nets, most of them one that the ECO routed
# and one that it held. This step checks the routed database with the
# router's own rule check (drt::check_drc) and routes both nets of every
# corner spacing error again, with every other wire held, for up to two
# rounds; the nets that the held route itself leaves with markers go into
# the next round too. On run 11's database the check found 147 corner
# spacing errors between signal nets, sign-off's 93 among them, and the
# held route of their 256 nets took 34 minutes at 3 threads and ended with
# 14 markers (the trial stopped there, short of memory).
#
# Reads and writes $RESULTS_DIR/5_route.odb; the checks' reports are
# $REPORTS_DIR/5_6_spacing_ROUND.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/eco_route.tcl

set results $::env(RESULTS_DIR)
set input   $results/5_route.odb
set output  $results/5_route.odb
if {[info exists ::env(ECO_SPACING_OUTPUT)]} {
  set output $::env(ECO_SPACING_OUTPUT)
}
if {![file exists $input]} {
  utl::error FLW 896 "No routed database $input."
}
read_db $input
set block [ord::get_db_block]

# Net names of a report's errors of the given types (all types when none
# is given) that name two nets or more, looked up as written, and with the
# brackets unescaped or escaped.
proc report_nets {block report types} {
  set errors 0
  set names {}
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set file [open $report]
  set text [read $file]
  close $file
  set type ""
  foreach line [split $text \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {([llength $types] && $type ni $types) || ![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set nets [lmap source $sources { if {[regexp {^net:(.+)$} $source -> name]} { set name } else continue }]
    if {[llength $nets] < 2} continue
    incr errors
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\[ [ \\] ]} $name]]
      }
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 895 "Net $name of a rule error in $report is not in the database."
      }
      if {[$net isSpecial]} continue
      lappend names [$net getName]
    }
  }
  return [list $errors [lsort -unique $names]]
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter 6

set errors -1
set held_nets {}
for {set round 0} {$round <= 2} {incr round} {
  set report $::env(REPORTS_DIR)/5_6_spacing_$round.rpt
  set start [clock seconds]
  drt::check_drc -output_file $report
  lassign [report_nets $block $report {{Corner Spacing}}] errors names
  utl::info FLW 894 [format "Spacing check %d: %d corner spacing errors between signal nets, on %d nets, %d s." \
                       $round $errors [llength $names] [expr {[clock seconds] - $start}]]
  if {($errors == 0 && [llength $held_nets] == 0) || $round == 2} break
  set names [lsort -unique [concat $names $held_nets]]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_held $block $names $results/spacing_held_$round $route_args
  # Nets that the held route leaves with markers of its own
  lassign [report_nets $block $::env(REPORTS_DIR)/5_route_drc.rpt {}] markers held_nets
  utl::info FLW 891 "Spacing round $round: $markers markers of the held route, on [llength $held_nets] nets."
}
if {$errors > 0} {
  utl::warn FLW 893 "$errors corner spacing errors remain after the spacing rounds, see $report."
}
write_db $output
