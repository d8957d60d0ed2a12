# ============================================================================
# report_place.tcl : placed design checks and timing report
# ============================================================================
# Run through the flow's own make so that its settings are in the
# environment. The project's constraints are read afresh, so that a name
# that matches nothing shows here.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
puts "== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -loops -generated_clocks

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
# check_placement stops with an error on the first report of violations.
puts "== check_placement"
if {[catch {check_placement -verbose} message]} {
  puts "placement violations: $message"
} else {
  puts "placement violations: 0"
}

foreach net_name {VDD VSS} {
  puts "== check_power_grid $net_name"
  check_power_grid -net $net_name
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set flavor_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavor_count $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "== size"
puts [format "placed cells:   %d" $cells]
puts [format "cell area:      %.1f um2" $cell_area]
puts [format "core area:      %.1f um2" $core_area]
puts [format "utilization:    %.1f %%" [expr {100.0 * $cell_area / $core_area}]]
dict for {flavor count} $flavor_count {
  puts [format "%-15s %d (%.1f %%)" "${flavor}VT cells:" $count [expr {100.0 * $count / $cells}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Each path group (the clock's own, and exceptions such as max delays)
# gives its worst path, and the least slack among them is the clock's.
puts "== worst slack per clock (setup slow, hold fast, placed, ideal clocks)"
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  foreach {kind delay corner} {setup max slow hold min fast} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -to $clock -corner $corner \
                             -group_path_count 1] {get_property $path slack}]
    if {[llength $slacks] == 0} {
      puts [format "%-12s %-6s no path" $clock_name $kind]
    } else {
      puts [format "%-12s %-6s %8.1f ps" $clock_name $kind [tcl::mathfunc::min {*}$slacks]]
    }
  }
}

puts "== worst setup paths per clock"
foreach clock [all_clocks] {
  report_checks -path_delay max -to $clock -corner slow -group_path_count 1 \
    -fields {slew cap fanout} -digits 1
}
