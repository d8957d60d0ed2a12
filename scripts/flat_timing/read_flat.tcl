# ============================================================================
# read_flat.tcl : top and partition netlists linked, one corner
# ============================================================================
# Sourced by sta from the project root, with the mode, corner, Liberty
# list, netlists and SPEF files in the environment (flat.sh).

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set sections {0 1 2 3 4 5 6 7}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL input $path: missing"
    puts "flat $::mode $::corner: FAIL"
    exit 1
  }
  return $path
}

# ============================================================================
# Libraries and netlists
# ============================================================================
# The partition's timing view is left out, so that its netlist links in.
foreach library $::env(FLAT_LIBS) {
  if {[string match msl_section* [file tail $library]]} continue
  read_liberty [need_file $library]
}
read_verilog [need_file $::env(FLAT_SECTION_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
link_design msl_top

# ============================================================================
# Parasitics
# ============================================================================
read_spef [need_file $::env(FLAT_TOP_SPEF)]
foreach section $sections {
  read_spef -path u_section$section [need_file $::env(FLAT_SECTION_SPEF)]
}

# A net that neither file annotates would be timed without its wire.
# Drivers with no load (unread inputs and SRAM outputs, dummy clock loads)
# have no net in the SPEF either, and the report lists them too, so only
# loaded ones fail the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set names {}
if {[regexp {^Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
      $annotation -> missing listing partial]} {
  set names [lmap name [split [string trim $listing] \n] {string trim $name}]
}
if {![info exists partial] || [llength $names] != $missing} {
  puts "FAIL parasitic annotation not understood: [string range $annotation 0 200]"
  puts "flat $mode $corner: FAIL"
  exit 1
}

set unloaded 0
set loaded {}
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "FAIL parasitics: unannotated driver $name not found in the netlist"
    puts "flat $mode $corner: FAIL"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
puts "note: $missing unannotated drivers, $unloaded of them with no load, and $partial partially annotated"
if {[llength $loaded]} {
  puts "FAIL parasitics: [llength $loaded] loaded drivers without a net in the SPEF files, [join [lrange $loaded 0 7] {, }]"
  puts "flat $mode $corner: FAIL"
  exit 1
}

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
read_sdc [need_file flow/msl_top/constraints/$mode.sdc]

# The partition's own crossings are exceptions on its cells, applied here
# inside each copy. Its clocks, port delays and the rest of what names its
# ports are left out, because the top's constraints time the same paths
# from the top's ports. An exception whose only port reference is
# -from or -to [get_ports ...] (the core reset into the lane reset
# synchronizers, the lane resets) is applied through the copy's pins
# instead, as the partition's views carry it to the top's sign-off: left
# out, it gave flat timing in shift a removal check that the partition
# drops (-105.1 ps at partition 7's receive core reset synchronizer, run
# 17).
set file [open [need_file flow/msl_section/constraints/$mode.sdc]]
set text [read $file]
close $file
set kept {}
set port_variables {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set command [string trim $command]
  if {$command eq "" || [string index $command 0] eq "#"} {
    set command ""
    continue
  }
  regexp {^\S+} $command name
  switch -- $name {
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_disable_timing - set - set_case_analysis {
      set outside [regexp {get_ports|all_inputs|all_outputs|get_clocks|all_clocks|at_mean_arrival} $command]
      set port_variable 0
      foreach variable $port_variables {
        if {[string first "\$$variable" $command] >= 0} {
          set outside 1
          set port_variable 1
        }
      }
      set through [regsub -all {\-(from|to) \[get_ports } $command {-through [get_pins }]
      if {$outside && !$port_variable && $name in {set_max_delay set_min_delay set_false_path set_multicycle_path}
          && $through ne $command
          && ![regexp {get_ports|all_inputs|all_outputs|get_clocks|all_clocks|at_mean_arrival} $through]} {
        lappend kept $through
        puts "note: applied through the copy's pins: [lindex [split $through \n] 0]"
      } elseif {!$outside} {
        lappend kept $command
      } elseif {$name eq "set"} {
        lappend port_variables [lindex [regexp -inline {^set\s+(\S+)} $command] 1]
      } else {
        puts "note: left to the top's constraints: [lindex [split $command \n] 0]"
      }
    }
    create_clock - create_generated_clock - set_clock_uncertainty - set_timing_derate - set_driving_cell -
    set_load - set_input_delay - set_output_delay - source - if {
    }
    default {
      puts "FAIL partition constraint not understood: [lindex [split $command \n] 0]"
      puts "flat $mode $corner: FAIL"
      exit 1
    }
  }
  set command ""
}
foreach section $sections {
  current_instance u_section$section
  foreach command $kept {
    uplevel #0 $command
  }
}
current_instance
puts "note: [llength $kept] partition constraints applied in each of [llength $sections] copies"

set_propagated_clock [all_clocks]

# ============================================================================
# Shift mode
# ============================================================================
# A scan flop captures SI while its SE is held at 1, but the cell's checks
# on D carry no condition. Left in, they time the lane data into the FIFO
# rows against scan_clk (528 false hold misses at FF on run 20), so they
# are disabled on every scan flop whose SE is at 1.
set left_out {}
if {$mode eq "shift"} {
  foreach pin [get_pins -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    if {[sta::pin_sim_logic_value $pin] ne "1"} continue
    set_disable_timing -from CLK -to D $cell
    lappend left_out [get_full_name $cell]/D
  }
  if {![llength $left_out]} {
    puts "FAIL shift mode: no scan flop with SE held at 1"
    puts "flat $mode $corner: FAIL"
    exit 1
  }
  puts "note: D checks left out on [llength $left_out] scan flops with SE at 1"
}
