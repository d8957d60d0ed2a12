# ============================================================================
# section_sdc.tcl : partition constraints as placed in the routed top
# ============================================================================
# Run in tclsh on what constraints.tcl wrote for one mode, at the slow and
# the fast corner, on the routed partition and on the routed top. The
# numbers come from these places:
#
#   clock latency  arrival at the partition's clock pin in the routed top
#                  at SS, midway between early and late. The copies differ,
#                  so the constraints take the copy whose clock pins lie
#                  farthest apart, where paths between the partition's
#                  clocks see the most skew, and list every copy at SS and
#                  FF in comments. One value serves both corners, because
#                  the timer takes a -min latency as the early one and
#                  would skew launch against capture by the difference.
#   port delays    the budget in the partition's own constraints, plus the
#                  arrival of the clock at the register that the budget
#                  counts from, measured from the partition's clock pin:
#                  late at SS for -max, early at FF for -min, as the timer
#                  resolves a -reference_pin. An output delay subtracts it.
#   the rest       the partition's constraints as the timer wrote them at SS
#
# Both sides of a port path carry the clock latency, so its setup at SS
# and its hold at FF time as at sign-off.

lassign $argv mode logs section_sha top_sha output

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# {pin {late early}}
proc read_arrivals {path} {
  set found {}
  foreach line [split [string trim [read_text $path]] \n] {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> pin late early]} {
      fail "$path: line not understood: $line"
    }
    dict set found $pin [list $late $early]
  }
  return $found
}

set delay_pattern {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{[^\}]+\}\]) -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.+)$}

# {key value}: each port delay of one session with its reference resolved
proc resolve {text arrivals} {
  global delay_pattern
  set found {}
  foreach line [split $text \n] {
    if {[string first -reference_pin $line] < 0} continue
    if {![regexp $delay_pattern $line -> direction value clock side pin ports]} {
      fail "reference not understood: $line"
    }
    if {![dict exists $arrivals $pin]} {
      fail "no arrival for $pin"
    }
    set arrival [lindex [dict get $arrivals $pin] [expr {$side eq "max" ? 0 : 1}]]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    dict set found [list $direction $side $clock $ports] [expr {$value + $sign * $arrival}]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
set slow_text [read_text $logs/section_${mode}_slow.sdc]
set slow [resolve $slow_text [read_arrivals $logs/section_${mode}_slow.arrivals]]
set fast [resolve [read_text $logs/section_${mode}_fast.sdc] [read_arrivals $logs/section_${mode}_fast.arrivals]]
set top_slow [read_arrivals $logs/top_${mode}_slow.arrivals]
set top_fast [read_arrivals $logs/top_${mode}_fast.arrivals]

if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
  fail "the port delays at SS and FF differ in their ports or clocks"
}

# {copy {port nominal}} from the arrivals in the routed top
proc copies {arrivals} {
  set found {}
  dict for {pin pair} $arrivals {
    if {[regexp {^(u_section[0-9]+)/(\S+)$} $pin -> copy port]} {
      dict set found $copy $port [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    }
  }
  return $found
}
set copies_slow [copies $top_slow]
set copies_fast [copies $top_fast]

set clock_ports {}
foreach line [split $slow_text \n] {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    dict set clock_ports $clock $port
  }
}
if {![dict size $clock_ports]} {
  fail "no clock in the partition's $mode constraints"
}

set chosen ""
set widest -1.0
foreach copy [lsort -dictionary [dict keys $copies_slow]] {
  set times {}
  foreach port [dict values $clock_ports] {
    foreach table [list $copies_slow $copies_fast] {
      if {![dict exists $table $copy $port]} {
        fail "$copy/$port has no clock in the routed top at both corners"
      }
    }
    lappend times [dict get $copies_slow $copy $port]
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$spread > $widest} {
    set widest $spread
    set chosen $copy
  }
}
if {$chosen eq ""} {
  fail "no partition copy in the routed top"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set lines {}
lappend lines "# msl_section constraints, $mode mode, as placed in msl_top. Times in ps."
lappend lines "# msl_section database sha256 $section_sha"
lappend lines "# msl_top database sha256 $top_sha"
lappend lines "# Clock latency of $chosen at SS. Clock pin arrivals of each copy at SS / FF:"
foreach copy [lsort -dictionary [dict keys $copies_slow]] {
  set entry [format "#   %-11s" $copy]
  dict for {clock port} $clock_ports {
    append entry [format " %s %.1f / %.1f" $clock [dict get $copies_slow $copy $port] [dict get $copies_fast $copy $port]]
  }
  lappend lines $entry
}
# Commands as the timer wrote them, each with its continuation lines
set commands {}
set command ""
foreach line [split [string trimright $slow_text \n] \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}

set latencies {}
dict for {clock port} $clock_ports {
  dict set latencies $clock [dict get $copies_slow $chosen $port]
}
set input_clocks {}
foreach command $commands {
  if {[regexp $delay_pattern $command -> direction value clock side pin ports] && $direction eq "input"} {
    regexp {get_clocks \{([^\}]+)\}} $clock -> clock_name
    regexp {get_ports \{([^\}]+)\}} $ports -> port
    dict lappend input_clocks $port $clock_name
  }
}

# OpenSTA keeps the clock latency in an input port's arrival under
# -ignore_clock_latency, so a bound from clocked input ports grows by that
# latency to stay the partition's own bound.
proc bounded {command} {
  global input_clocks latencies
  set start [string first "-from " $command]
  if {$start < 0} {
    return $command
  }
  set end [string length $command]
  foreach option {-through -to -rise_to -fall_to} {
    set at [string first " $option " $command $start]
    if {$at >= 0 && $at < $end} {
      set end $at
    }
  }
  set from [string range $command $start $end]
  set shifts {}
  foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $from] {
    set shift 0.0
    if {[dict exists $input_clocks $port]} {
      set clocks [lsort -unique [dict get $input_clocks $port]]
      if {[llength $clocks] != 1} {
        fail "$port has input delays on [llength $clocks] clocks under a bound that ignores latency"
      }
      set shift [dict get $latencies $clocks]
    }
    lappend shifts $shift
  }
  if {![llength $shifts] || [lsort -unique $shifts] == 0.0} {
    return $command
  }
  if {[regexp {get_pins|get_cells|get_clocks} $from] || [llength [lsort -unique $shifts]] != 1} {
    fail "bound from ports of several clock latencies: [string range $command 0 120]"
  }
  if {![regexp {^(.*\s)(-?[0-9.]+)$} $command -> head value]} {
    fail "bound not understood: [string range $command 0 120]"
  }
  puts [format "bound from clocked inputs: %.3f + %.3f ps" $value [lindex $shifts 0]]
  return [format "%s%.4f" $head [expr {$value + [lindex $shifts 0]}]]
}

set clocks 0
set delays 0
foreach command $commands {
  if {[regexp {^create_clock -name (\S+) } $command -> clock]} {
    set port [dict get $clock_ports $clock]
    lappend lines $command
    lappend lines [format "set_clock_latency -source %.3f \[get_clocks {%s}\]" [dict get $latencies $clock] $clock]
    puts [format "clock %-8s latency %8.3f ps at %s/%s (%.3f ps at FF)" $clock [dict get $latencies $clock] \
            $chosen $port [dict get $copies_fast $chosen $port]]
    incr clocks
    continue
  }
  if {[string first -reference_pin $command] >= 0} {
    regexp $delay_pattern $command -> direction value clock side pin ports
    set table [expr {$side eq "max" ? $slow : $fast}]
    set value [dict get $table [list $direction $side $clock $ports]]
    set command [format "set_%s_delay %.3f %s -%s -add_delay %s" $direction $value $clock $side $ports]
    incr delays
  } elseif {[regexp {^set_(max|min)_delay -ignore_clock_latency} $command]} {
    set command [bounded $command]
  }
  lappend lines $command
}
if {$clocks == 0 || $delays == 0} {
  fail "$clocks clocks and $delays port delays in the partition's $mode constraints"
}

set file [open $output w]
puts $file [join $lines \n]
close $file
puts "section sdc $mode: $clocks clocks, $delays port delays resolved, [llength $lines] commands and comments"
