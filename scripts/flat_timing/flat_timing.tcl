# ============================================================================
# flat_timing.tcl : worst slack per clock across the hierarchy
# ============================================================================
# One mode and corner a session: setup at the slow corner, hold at the
# fast one.

source scripts/flat_timing/read_flat.tcl

# Coverage: every endpoint timed but the D pins left out in shift mode
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set expected [dict create]
foreach name $left_out {
  dict set expected $name 1
}
set count 0
set listed 0
set untimed {}
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} continue
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    if {![dict exists $expected $name]} {
      lappend untimed $name
    }
    continue
  }
  puts "FAIL coverage: check_setup line not understood: $line"
  puts "flat $mode $corner: FAIL"
  exit 1
}
if {$count != $listed} {
  puts "FAIL coverage: check_setup counts $count unconstrained endpoints and lists $listed"
  puts "flat $mode $corner: FAIL"
  exit 1
}
if {[llength $untimed]} {
  puts "FAIL coverage: [llength $untimed] unconstrained endpoints, [join [lrange $untimed 0 7] {, }]"
  puts "flat $mode $corner: FAIL"
  exit 1
}
puts "note: every endpoint timed"

set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set failed 0

# Worst path of each path group, kept under the clock that captures it
set worst {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
  set clock [$path_end target_clk]
  set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slack [get_full_name [$path_end pin]]]
  }
}

foreach name [lsort [dict keys $worst]] {
  lassign [dict get $worst $name] slack endpoint
  puts [format "%-5s %-6s %-4s %-12s %8.1f ps  %s" $check $mode $corner $name $slack $endpoint]
}

set total [worst_slack -$side]
if {![llength $worst] || $total eq "" || abs($total) > 1e6} {
  puts "FAIL $check $mode $corner: no constrained path"
  set failed 1
} elseif {$total < 0} {
  puts [format "FAIL %s %s %s: worst slack %.1f ps, total %.1f ps, %d failing endpoints" $check $mode $corner \
          $total [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  set failed 1
} else {
  puts [format "PASS %s %s %s: worst slack %.1f ps" $check $mode $corner $total]
}

# Worst endpoints of each path group, for the record
report_checks -path_delay $side -format end -digits 1

if {$failed} {
  puts "flat $mode $corner: FAIL"
  exit 1
}
puts "flat $mode $corner: PASS"
