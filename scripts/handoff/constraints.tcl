# ============================================================================
# constraints.tcl : constraints and clock arrivals of a routed level
# ============================================================================
# One mode and one corner a session. Arrivals are written as pin, late and
# early time in ps: those of the reference pins that the written constraints
# name, then those of the pins in HANDOFF_PINS that a clock reaches.

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_WRITE)

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set file [open $::env(HANDOFF_WRITE)]
set written [read $file]
close $file
set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $written]]
set names [lmap name $names {regsub {^-reference_pin \[get_pins \{(.*)\}\]$} $name {\1}}]
foreach pattern $::env(HANDOFF_PINS) {
  foreach pin [get_pins -quiet $pattern] {
    if {[llength [get_property $pin clocks]]} {
      lappend names [get_full_name $pin]
    }
  }
}

set file [open $::env(HANDOFF_ARRIVALS) w]
foreach name $names {
  set pin [get_pins $name]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    error "$name has no clock arrival"
  }
  puts $file [format "%s %.3f %.3f" $name $late $early]
}
close $file
puts "constraints: [llength $names] clock arrivals"
puts "handoff $::env(HANDOFF_STEP): done"
