# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# SCAN_CHAINS pairs each chain index with the functional clock of its flops,
# for example "0 core_clk 1 tx_clk 2 rx_clk".
set chain_of_clock {}
set chain_flops    {}
foreach {index clock_name} $::env(SCAN_CHAINS) {
  dict set chain_of_clock $clock_name $index
  dict set chain_flops $index {}
}

# The timer drops the escapes that the database keeps in bracketed names.
set inst_of_name {}
foreach inst [$block getInsts] {
  dict set inst_of_name [string map {\\[ [ \\] ]} [$inst getName]] $inst
}

set clock_of_inst {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set pin_name  [get_full_name $clock_pin]
  set inst      [dict get $inst_of_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set inst_name [$inst getName]
  set clock_names [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
  dict set clock_of_inst $inst_name [lindex $clock_names 0]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }

  if {[llength $clock_names] != 1} {
    utl::error FLW 911 "$inst_name is clocked by {$clock_names}, not by one clock"
  }
  set clock_name [lindex $clock_names 0]
  if {![dict exists $chain_of_clock $clock_name]} {
    utl::error FLW 912 "$inst_name is clocked by $clock_name, which has no scan chain"
  }
  dict lappend chain_flops [dict get $chain_of_clock $clock_name] $inst
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain runs south through the west half of its flops and back north
# through the east half, in bands that alternate direction, so that both
# ends lie near the scan ports on the north edge.
set band_height [expr {5.0 * [$block getDbUnitsPerMicron]}]

proc band_order {flops band_height descending} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band $x $inst]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set result {}
  set previous_band ""
  set band_flops {}
  set westward 0
  foreach item [lsort -integer -index 0 $order $keyed] {
    set band [lindex $item 0]
    if {$band ne $previous_band && $previous_band ne ""} {
      lappend result {*}[lsort -integer -index 1 \
        [expr {$westward ? "-decreasing" : "-increasing"}] $band_flops]
      set band_flops {}
      set westward [expr {!$westward}]
    }
    lappend band_flops $item
    set previous_band $band
  }
  lappend result {*}[lsort -integer -index 1 \
    [expr {$westward ? "-decreasing" : "-increasing"}] $band_flops]
  return [lmap item $result {lindex $item 2}]
}

# A chain must not end on the first stage of a synchronizer, a flop whose
# D input comes, through buffers and inverters, from a flop of another clock.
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

proc is_first_stage {inst clock_of_inst} {
  set source_name [data_source $inst]
  if {![dict exists $clock_of_inst $source_name]} {
    return 0
  }
  return [expr {[dict get $clock_of_inst $source_name] ne [dict get $clock_of_inst [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
foreach index [dict keys $chain_flops] {
  set flops [dict get $chain_flops $index]
  if {[llength $flops] == 0} {
    utl::error FLW 913 "Scan chain $index has no flops"
  }

  set xs [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops {
    if {[lindex [$inst getLocation] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  set chain [concat [band_order $west $band_height 1] [band_order $east $band_height 0]]

  if {[is_first_stage [lindex $chain end] $clock_of_inst]} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $chain $i]
      if {![is_first_stage $candidate $clock_of_inst]} {
        set chain [concat [lreplace $chain $i $i] [list $candidate]]
        break
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous_net [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan outputs low: move the port onto the last flop's output
  # and drop the tie cell that no longer drives anything.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $old_net
    }
  }

  utl::info FLW 914 "Scan chain $index: [llength $chain] flops, from scan_in\[$index\] to scan_out\[$index\]."
}
