# ============================================================================
# hold_classes.tcl : hold buffers of a top database by path class
# ============================================================================
# Usage: DB=path/to/top.odb openroad -no_init -exit scripts/analysis/hold_classes.tcl
# Each hold buffer is followed back to the cell or port that starts its
# chain and forward to the pin that ends it, through other hold, port-hold
# and repair buffers.

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts stderr "hold_classes: set DB to an existing database"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

proc is_chain_buffer {inst} {
  return [regexp {^(hold|port_hold|eco_hold|rebuffer|split)} [$inst getName]]
}

proc chain_end {inst} {
  set current $inst
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_chain_buffer [$iterm getInst]]} {
        set next [$iterm getInst]
      } else {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$next eq ""} {
      return "none"
    }
    set current $next
  }
  return "none"
}

proc chain_start {inst} {
  set current $inst
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [lindex [lmap iterm [$current getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue
    }] 0]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    if {![is_chain_buffer [$driver getInst]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set current [$driver getInst]
  }
  return "none"
}

# Class of a chain's end
proc end_class {pin} {
  if {[regexp {^port:(\w+)} $pin -> port]} { return "output port $port" }
  if {[regexp {^u_section\d+/(\w+)} $pin -> name]} { return "partition input $name" }
  if {[regexp {^u_(tx|rx)_buffer\d+\.u_sram\.u_ram/(\w+)} $pin -> side name]} { return "SRAM $side $name" }
  if {[regexp {/SI$} $pin]} { return "scan input" }
  if {[regexp {^u_cfg_regs\.} $pin]} { return "cfg register" }
  if {[regexp {^(u_[a-z_]+?)[0-9]*\.} $pin -> module]} { return "$module" }
  return "top logic"
}

# Class of a chain's start
proc start_class {pin} {
  if {[regexp {^port:(\w+)} $pin -> port]} { return "port $port" }
  if {[regexp {^u_section\d+/(\w+)} $pin -> name]} { return "partition output $name" }
  if {[regexp {^u_(tx|rx)_buffer\d+\.u_sram\.u_ram/} $pin -> side]} { return "SRAM $side" }
  if {[regexp {^u_cfg_regs\.} $pin]} { return "cfg register" }
  if {[regexp {^(u_[a-z_]+?)[0-9]*\.} $pin -> module]} { return "$module" }
  return "top logic"
}

set count {}
set area {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(hold|eco_hold)} [$inst getName]]} continue
  set class "[start_class [chain_start $inst]] -> [end_class [chain_end $inst]]"
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  dict incr count $class
  dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0) + $cell_area}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
}

puts [format "hold buffers: %d, %.1f um2" $total $total_area]
foreach {class number} [lsort -stride 2 -index 1 -integer -decreasing $count] {
  puts [format "  %-60s %6d %8.1f um2" $class $number [dict get $area $class]]
}
