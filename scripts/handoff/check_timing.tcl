# ============================================================================
# check_timing.tcl : timing views and constraints of a level read back
# ============================================================================

set level $::env(CHECK_LEVEL)
set sdc   $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Constraints as text
# ----------------------------------------------------------------------------
# A hand-off SDC holds plain SDC commands: no Tcl of its own, no variable,
# no computed value and no path of the machine that wrote it.
set sdc_commands {current_design create_clock create_generated_clock set_clock_latency
  set_clock_uncertainty set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_timing_derate set_driving_cell set_load set_input_transition set_max_transition
  set_max_capacitance set_max_fanout set_disable_timing set_units}
set queries {get_clocks get_ports get_pins get_cells get_nets get_lib_cells get_lib_pins list
  all_inputs all_outputs all_clocks all_registers}

set file [open $sdc]
set text [read $file]
close $file
set count 0
set command ""
set number 0
foreach line [split $text \n] {
  incr number
  append command $line \n
  if {![info complete $command]} continue
  set command [string trim $command]
  if {$command eq "" || [string index $command 0] eq "#"} {
    set command ""
    continue
  }
  regexp {^\S+} $command name
  set bare [regsub -all {\{[^\{\}]*\}} $command {}]
  set problem ""
  if {$name ni $sdc_commands} {
    set problem "$name is no SDC command"
  } elseif {[string first "\$" $bare] >= 0} {
    set problem "a variable"
  } elseif {[regexp {(^|[\s\{"])~?/[A-Za-z]} $command]} {
    set problem "a path"
  } else {
    foreach query [regexp -all -inline {\[\S*} $bare] {
      if {[string range $query 1 end] ni $queries} {
        set problem "$query\] computes a value"
      }
    }
  }
  if {$problem ne ""} {
    error "[file tail $sdc] line $number: $problem: [string range $command 0 120]"
  }
  incr count
  set command ""
}
if {$command ne ""} {
  error "[file tail $sdc]: incomplete command at its end"
}
puts "check sdc text: [file tail $sdc], $count commands, standalone"

# ----------------------------------------------------------------------------
# Timing models of the level
# ----------------------------------------------------------------------------
foreach view $::env(CHECK_VIEWS) {
  read_liberty $view
}

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------------
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $level

foreach view $::env(CHECK_VIEWS) {
  set library [file rootname [file tail $view]]
  set cell [get_lib_cells -quiet $library/$level]
  if {![llength $cell]} {
    error "[file tail $view] has no cell $library/$level"
  }
  set missing {}
  foreach port [get_ports *] {
    if {![llength [get_lib_pins -quiet $library/$level/[get_name $port]]]} {
      lappend missing [get_name $port]
    }
  }
  if {[llength $missing]} {
    error "[file tail $view] lacks [llength $missing] ports of the netlist: [lrange $missing 0 7]"
  }
  puts "check liberty: [file tail $view], cell $level with every one of [llength [get_ports *]] ports"
}

read_sdc $sdc
read_spef $::env(CHECK_SPEF)

puts "check timing: [file tail $sdc] with [file tail $::env(CHECK_SPEF)] and\
 [file tail [lindex $::env(CHECK_LIBS) 0]], [llength [all_clocks]] clocks"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "handoff check $::env(CHECK_STEP): done"
