# ============================================================================
# eco_measure.tcl : the top's own readings for its routed-database ECO
# ============================================================================
# One session a mode (ECO_MODE) and a corner (CORNERS), after the ECO's own
# measurement (flow/common/eco.tcl), whose extraction of the same routed
# database it reads (eco_MODE_CORNER.spef) with the same constraints
# (eco_MODE_CORNER.sdc, scan_en left free). It writes eco_top_MODE_CORNER.txt
# for the edits of flow/msl_top/eco_edits.tcl, one record a line:
#
#   pin PIN SETUP_OR_HOLD_SLACK      each register output pin: its worst
#                                    setup slack through it at the slow
#                                    corner, its worst hold slack at the
#                                    fast corner
#   setup ENDPOINT SLACK             slow corner: each endpoint below
#                                    ECO_TOP_SETUP_TARGET
#   stage INST DELAY                 after a setup record: each hold cell
#                                    (HB*) on that endpoint's worst path,
#                                    with its delay there
#   cell INST HOLD_SLACK DELAY       fast corner: each hold cell, the worst
#                                    hold slack through its output and its
#                                    least delay
#   hold ENDPOINT SLACK STARTPIN     fast corner: each endpoint below
#                                    ECO_ENDPOINT_MARGIN and the start of
#                                    its worst path
#   slew NET SLEW                    slow corner: each net with a pin over
#                                    ECO_TOP_SLEW ps, and each net from a
#                                    port-register leaf's driver
#                                    (clock_port_driver_N_out) over
#                                    ECO_TOP_PORT_SLEW ps
#   resize INST MASTER               slow corner, func: a cell that the
#                                    resizer sized up or gave another
#                                    threshold voltage, on this session's
#                                    extraction, for every endpoint below
#                                    ECO_TOP_SETUP_MARGIN whose worst path
#                                    has no hold cell (those endpoints get
#                                    their hold cells taken out instead,
#                                    and are false paths to the resizer)
#   end COUNT                        the number of records before it
#
# Times are in ps. A missing input stops the session with an error, and
# the repair reads no file without its end record.

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set mode    $::env(ECO_MODE)
set corner  $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 940 "eco_measure.tcl reads one corner a session, not '$corner'."
}
set tag ${mode}_$corner
foreach path [list $results/eco_$tag.sdc $results/eco_$tag.spef] {
  if {![file exists $path]} {
    utl::error FLW 941 "No $path: the ECO's own measurement of $tag has not run."
  }
}
set ::clock_tree_built 1
load_design 5_4_routed.odb eco_$tag.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $results/eco_$tag.spef

set slow [expr {$corner eq "slow"}]
set records 0
set file [open $results/eco_top_$tag.txt.part w]
proc record {line} {
  puts $::file $line
  incr ::records
}

# Name of a pin as the database spells it (INSTANCE/PIN) or a port's name
proc db_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_full_name $pin]
}

# Register output pins
set kind [expr {$slow ? "slack_max" : "slack_min"}]
foreach pin [all_registers -output_pins] {
  set slack [get_property $pin $kind]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
  record [format "pin %s %.2f" [db_name $pin] $slack]
}

# Outside shift mode the scan inputs carry no data (sign-off holds scan_en
# at 0), as in the ECO's own measurement.
proc skip_endpoint {name} {
  return [expr {$::mode ne "shift" && [regexp {/(SI|SE)$} $name]}]
}

set staged_endpoints {}
if {$slow} {
  # Endpoints short of the setup target, with the hold cells on their path
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_TOP_SETUP_TARGET)] {
    set name [db_name [get_property $path_end endpoint]]
    if {[skip_endpoint $name]} continue
    record [format "setup %s %.2f" $name [get_property $path_end slack]]
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal] && $previous ne ""} {
        set inst [$iterm getInst]
        if {[string match HB* [[$inst getMaster] getName]]} {
          record [format "stage %s %.2f" [$inst getName] [expr {$arrival - $previous}]]
          lappend staged_endpoints [get_property $path_end endpoint]
        }
      }
      set previous $arrival
    }
  }
  # Nets with a pin over the slew limit of the repair
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= min($::env(ECO_TOP_SLEW), $::env(ECO_TOP_PORT_SLEW))} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    if {$slew <= $::env(ECO_TOP_SLEW) && ![string match clock_port_driver_*_out $net]} continue
    if {![dict exists $slow_nets $net] || $slew > [dict get $slow_nets $net]} {
      dict set slow_nets $net $slew
    }
  }
  dict for {net slew} $slow_nets {
    record [format "slew %s %.2f" $net $slew]
  }
  # The resizer, sizing and threshold voltage only: pin swaps, clones,
  # buffers and buffer removal would reconnect nets, which the repair would
  # have to make again. This session writes no database.
  if {$mode eq "func"} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach pin [lsort -unique $staged_endpoints] {
      set_false_path -to $pin
    }
    # The resizer's size changes call back into the global router, which
    # crashed uninitialized (run 14's third ECO).
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_TOP_SETUP_MARGIN) -repair_tns 100 \
      -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
    set resized 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name]} {
        utl::error FLW 945 "The resizer added $name, which the repair cannot make again."
      }
      set master [[$inst getMaster] getName]
      if {$master ne [dict get $masters $name]} {
        record [format "resize %s %s" $name $master]
        incr resized
      }
    }
    utl::info FLW 946 "ECO measure of the top $tag: the resizer changed $resized cells."
  }
} else {
  # Hold cells: worst hold slack through each, and its least delay
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set output [get_pins $name/Y]
    set input  [get_pins $name/A]
    set slack [get_property $output slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
    set delay 1e9
    foreach edge {rise fall} {
      set out_arrival [get_property $output arrival_min_$edge]
      set in_arrival  [get_property $input arrival_min_$edge]
      if {$out_arrival eq "" || $in_arrival eq ""} continue
      set delay [expr {min($delay, $out_arrival - $in_arrival)}]
    }
    if {$delay == 1e9} continue
    record [format "cell %s %.2f %.2f" $name $slack $delay]
  }
  # Endpoints below the hold margin, with the start of their worst path
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_ENDPOINT_MARGIN)] {
    set name [db_name [get_property $path_end endpoint]]
    if {[skip_endpoint $name]} continue
    record [format "hold %s %.2f %s" $name [get_property $path_end slack] \
              [db_name [get_property $path_end startpoint]]]
  }
}

puts $file "end $records"
close $file
file rename -force $results/eco_top_$tag.txt.part $results/eco_top_$tag.txt
utl::info FLW 942 "ECO measure of the top $tag: $records records."
exit
