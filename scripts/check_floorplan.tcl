# ============================================================================
# check_floorplan.tcl : floorplan, pin and scan targets
# ============================================================================
# Run through the flow's make (target run), so that the level's settings are
# in the environment. Every item prints PASS or FAIL, and any FAIL, or an
# item that can't be judged, exits non-zero.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set failed 0

proc report {ok item {detail ""}} {
  global failed
  if {$ok} {
    puts "PASS $item"
  } else {
    puts "FAIL $item: $detail"
    set failed 1
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Locked limits of this level
proc limit {key} {
  global design
  set file [open "signoff/$design.limits.toml"]
  set text [read $file]
  close $file
  if {![regexp -line "^$key\\s*=\\s*\"?(\[^\"\\s\]+)\"?" $text -> value]} {
    error "$key is not in signoff/$design.limits.toml"
  }
  return $value
}

set macros     {}
set partitions {}
set memories   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  switch -glob [$master getName] {
    msl_section  { lappend partitions $inst }
    fakeram7_*   { lappend memories $inst }
  }
}

# ============================================================================
# Utilization and shape
# ============================================================================
# The starting utilization is judged on the floorplan database, before
# placement adds buffers.
if {$design eq "msl_section"} {
  report [expr {$::env(CORE_UTILIZATION) == 58}] "utilization setting" \
    "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the plan starts at 58"

  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set cell_area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set utilization [expr {100.0 * $cell_area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
  report [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 2.0}] \
    [format "utilization at floorplan %.1f%%" $utilization] \
    "target $::env(CORE_UTILIZATION) +/- 2"

  set aspect [expr {double([$core dy]) / [$core dx]}]
  report [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) <= 0.05 * $::env(CORE_ASPECT_RATIO)}] \
    [format "core aspect %.2f" $aspect] "target $::env(CORE_ASPECT_RATIO) (height over width)"
}

# ============================================================================
# Keep-outs
# ============================================================================
# A partition keeps its cells off the die edge, where the pins are. At the
# top every macro has a halo that no cell enters.
set inset [tcl::mathfunc::min [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                              [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
report [expr {[microns $inset] >= 1.0}] [format "core inset %.2f um" [microns $inset]] "at least 1 um"

foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    report 0 "halo of [$macro getName]" "none"
    continue
  }
  set box   [$macro getBBox]
  set x_min [expr {[$box xMin] - [$halo xMin]}]
  set y_min [expr {[$box yMin] - [$halo yMin]}]
  set x_max [expr {[$box xMax] + [$halo xMax]}]
  set y_max [expr {[$box yMax] + [$halo yMax]}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x_min && [$cell xMin] < $x_max && [$cell yMax] > $y_min && [$cell yMin] < $y_max} {
      incr intruders
    }
  }
  report [expr {$intruders == 0}] "halo of [$macro getName]" "$intruders cells inside"
}

# ============================================================================
# Macros and channels
# ============================================================================
# Each SRAM has its pins on the left edge of its own frame, so the pin edge
# faces west in R0 and MX and east in MY and R180.
proc pin_edge {memory} {
  if {[$memory getOrient] in {R0 MX}} {
    return west
  }
  if {[$memory getOrient] in {MY R180}} {
    return east
  }
  return none
}

# Nearest macro beside a macro on one side, with overlapping extents
proc neighbour {macro side} {
  global macros
  set box [$macro getBBox]
  set best ""
  set best_gap ""
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    switch $side {
      west  { set overlap [expr {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]}]
              set gap [expr {[$box xMin] - [$other_box xMax]}] }
      east  { set overlap [expr {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]}]
              set gap [expr {[$other_box xMin] - [$box xMax]}] }
      south { set overlap [expr {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]}]
              set gap [expr {[$box yMin] - [$other_box yMax]}] }
      north { set overlap [expr {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]}]
              set gap [expr {[$other_box yMin] - [$box yMax]}] }
    }
    if {!$overlap || $gap < 0} continue
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  report $inside "[$macro getName] inside the core"
  report [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$macro getName] fixed" "status [$macro getPlacementStatus]"

  foreach side {west east south north} {
    lassign [neighbour $macro $side] other gap
    if {$other eq ""} continue
    report [expr {[microns $gap] <= 12.0}] \
      [format "gap %s of %s to %s %.2f um" $side [$macro getName] [$other getName] [microns $gap]] \
      "over 12 um"
  }
}

foreach memory $memories {
  set edge [pin_edge $memory]
  if {$edge eq "none"} {
    report 0 "orientation of [$memory getName]" "[$memory getOrient] turns the pin edge north or south"
    continue
  }
  # The pin edge faces a channel to the next macro, or the open core where
  # the column is the last one.
  lassign [neighbour $memory $edge] other gap
  set box [$memory getBBox]
  if {$other eq ""} {
    set gap [expr {$edge eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    report [expr {[microns $gap] >= 2.0}] \
      [format "pin edge %s of %s faces %.2f um of open core" $edge [$memory getName] [microns $gap]] \
      "at least 2 um"
  } else {
    report [expr {[microns $gap] >= 2.0 && [microns $gap] <= 12.0}] \
      [format "pin channel %s of %s %.2f um" $edge [$memory getName] [microns $gap]] \
      "the pin edge must face a channel of 2 to 12 um"
  }
}

# ============================================================================
# Pins
# ============================================================================
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Expected side of each signal pin, and an x range where the plan sets one
set expected {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\[ [ \\] ]} [$bterm getName]]
  if {$design eq "msl_section"} {
    if {[regexp {^(lane_|tx_clk$|rx_clk$|tx_rst_n$|rx_rst_n$)} $name]} {
      dict set expected $name south
    } else {
      dict set expected $name north
    }
  } else {
    if {[regexp {^rtr_} $name]} {
      dict set expected $name north
    } elseif {[regexp {^(lane[0-9]_|tx_clk[0-9]|rx_clk[0-9]|rst_tx_n[0-9]|rst_rx_n[0-9])} $name]} {
      dict set expected $name south
    } else {
      dict set expected $name west
    }
  }
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\[ [ \\] ]} [$bterm getName]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side [pin_side $bterm]
  if {$side ne [dict get $expected $name]} {
    lappend misplaced "$name $side"
  }
}
report [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] off their side: [lrange $misplaced 0 7]"

if {$design eq "msl_section"} {
  set wrong_layer {}
  foreach bterm [$block getBTerms] {
    set name [string map {\\[ [ \\] ]} [$bterm getName]]
    if {![regexp {^(txb|rxb)_data} $name]} continue
    foreach layer [pin_layers $bterm] {
      if {$layer ni {M3 M5}} {
        lappend wrong_layer "$name $layer"
      }
    }
  }
  report [expr {[llength $wrong_layer] == 0}] "buffer port layers M3 and M5" \
    "[llength $wrong_layer] pins: [lrange $wrong_layer 0 7]"
}

# The core clock enters at the top's northwest corner.
if {$design eq "msl_top"} {
  set clock_box [[$block findBTerm core_clk] getBBox]
  set from_corner [expr {[$die yMax] - [$clock_box yMax]}]
  report [expr {[pin_side [$block findBTerm core_clk]] eq "west" && [microns $from_corner] <= 20.0}] \
    [format "core_clk %.1f um below the northwest corner" [microns $from_corner]] "at most 20 um"
}

# Lane pins lie under their partition.
foreach partition $partitions {
  if {![regexp {u_section([0-7])$} [$partition getName] -> section]} continue
  set box [$partition getBBox]
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [string map {\\[ [ \\] ]} [$bterm getName]]
    if {![regexp "^(lane${section}_|tx_clk${section}\$|rx_clk${section}\$|rst_tx_n${section}\$|rst_rx_n${section}\$)" $name]} continue
    set pin [$bterm getBBox]
    if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
      lappend outside $name
    }
  }
  report [expr {[llength $outside] == 0}] "lane $section pins under [$partition getName]" \
    "[llength $outside] outside: [lrange $outside 0 7]"
}

# ============================================================================
# Routing and supply layers
# ============================================================================
set top_layer        [limit top_layer]
set top_supply_layer [limit top_supply_layer]
report [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)" \
  "the specification's top layer is $top_layer"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach layer [pin_layers $bterm] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supply_pin_layers $layer
      if {$level > $supply_level} {
        lappend high_pins "[$bterm getName] $layer"
      }
    } elseif {$level > $top_level} {
      lappend high_pins "[$bterm getName] $layer"
    }
  }
}
report [expr {[llength $high_pins] == 0}] "pins within the top layers" "[lrange $high_pins 0 7]"
set supply_pin_layers [lsort -unique $supply_pin_layers]
report [expr {$supply_pin_layers eq [list $top_supply_layer]}] "supply pins on $top_supply_layer" \
  "found on {$supply_pin_layers}"

# ============================================================================
# Scan
# ============================================================================
# Every functional register is a scan flop. Only reset synchronizers, which
# have an asynchronous clear, stay plain.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name]} {
    lappend plain [$inst getName]
  }
}
report [expr {[llength $plain] == 0}] "every register a scan flop" \
  "[llength $plain] plain: [lrange $plain 0 7]"

# Each chain is traced from its scan_in through repeaters, SI to QN, to its
# scan_out.
set inst_of_name {}
foreach inst [$block getInsts] {
  dict set inst_of_name [string map {\\[ [ \\] ]} [$inst getName]] $inst
}
set clock_of_inst {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set pin_name [get_full_name $clock_pin]
  set inst [dict get $inst_of_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  dict set clock_of_inst [$inst getName] [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
}

# Flop that drives a flop's D input through buffers and inverters
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[lindex [lmap iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue
    }] 0] getNet]
  }
  return ""
}

# Scan inputs and scan outputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained {}
set index 0
foreach {chain clock_name} $::env(SCAN_CHAINS) {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    report 0 "scan chain $chain" "no scan_in\[$chain\] net"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set problem ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $chained [$inst getName]]} {
      set problem "loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$problem ne ""} {
    report 0 "scan chain $chain" $problem
    continue
  }

  set foreign {}
  foreach inst $flops {
    if {[dict get $clock_of_inst [$inst getName]] ne [list $clock_name]} {
      lappend foreign "[$inst getName] [dict get $clock_of_inst [$inst getName]]"
    }
  }
  report [expr {[llength $foreign] == 0}] "scan chain $chain: [llength $flops] flops on $clock_name" \
    "[llength $foreign] on other clocks: [lrange $foreign 0 3]"

  # The last flop must not be the first stage of a synchronizer.
  set last [lindex $flops end]
  set source_name [data_source $last]
  set first_stage [expr {[dict exists $clock_of_inst $source_name]
                         && [dict get $clock_of_inst $source_name] ne [dict get $clock_of_inst [$last getName]]}]
  report [expr {!$first_stage}] "scan chain $chain ends on [$last getName]" "a synchronizer's first stage"
}

set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
report [expr {[llength $unchained] == 0}] "every scan flop on a chain" \
  "[llength $unchained] left out: [lrange $unchained 0 7]"

# ============================================================================
# Verdict
# ============================================================================
if {$failed} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
