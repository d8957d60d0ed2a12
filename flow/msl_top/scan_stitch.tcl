# ============================================================================
# scan_stitch.tcl : msl_top own chains and section pass-through
# ============================================================================

source flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------
# The shared order ends both chains near the north edge, while the top's
# scan ports are on the west edge. Chains 0 and 1 are stitched again, east
# through the north half of their flops in strips that alternate direction
# and back west through the south half, so that both ends lie near the
# west edge.
set strip_width [expr {5.0 * [$block getDbUnitsPerMicron]}]

proc strip_order {flops strip_width westward} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {int($x / $strip_width)}] $y $inst]
  }
  set strips [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$westward} {
    set strips [lreverse $strips]
  }
  set result {}
  set southward 0
  foreach strip $strips {
    set members [lsearch -all -inline -exact -integer -index 0 $keyed $strip]
    lappend result {*}[lsort -integer -index 1 [expr {$southward ? "-decreasing" : "-increasing"}] $members]
    set southward [expr {!$southward}]
  }
  return [lmap item $result {lindex $item 2}]
}

foreach index {0 1} {
  set flops [dict get $chain_flops $index]
  set ys [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set north {}
  set south {}
  foreach inst $flops {
    if {[lindex [$inst getLocation] 1] >= $middle} {
      lappend north $inst
    } else {
      lappend south $inst
    }
  }
  set chain [concat [strip_order $north $strip_width 0] [strip_order $south $strip_width 1]]

  if {[is_first_stage [lindex $chain end] $clock_of_inst]} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $chain $i]
      if {![is_first_stage $candidate $clock_of_inst]} {
        set chain [concat [lreplace $chain $i $i] [list $candidate]]
        break
      }
    }
  }

  set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  $scan_out disconnect
  $scan_out connect $previous_net

  lassign [[lindex $chain 0] getLocation] first_x first_y
  lassign [[lindex $chain end] getLocation] last_x last_y
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 938 [format "Scan chain %d stitched again: %d flops, first at (%.1f, %.1f) um, last at (%.1f, %.1f) um." \
                       $index [llength $chain] [expr {double($first_x) / $dbu}] [expr {double($first_y) / $dbu}] \
                       [expr {double($last_x) / $dbu}] [expr {double($last_y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Section chains
# ----------------------------------------------------------------------------
# Chain 2 + 3s + k of the top is chain k of section s. The RTL ties the
# section's scan inputs low and leaves its scan outputs open.
set block [ord::get_db_block]

proc move_port_net {bterm net} {
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $old_net
    }
  }
}

set passed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "msl_section"} continue
  if {![regexp {^u_section([0-7])$} [$inst getName] -> section]} continue

  for {set chain 0} {$chain < 3} {incr chain} {
    set top_chain [expr {2 + 3 * $section + $chain}]

    # Section input from the top's scan_in
    set section_in [$inst findITerm "scan_in\[$chain\]"]
    set tie_net [$section_in getNet]
    $section_in disconnect
    $section_in connect [[$block findBTerm "scan_in\[$top_chain\]"] getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set driver [lindex [$tie_net getITerms] 0]
      if {[$driver isOutputSignal]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
      }
    }

    # Section output to the top's scan_out
    set section_out [$inst findITerm "scan_out\[$chain\]"]
    set out_net [$section_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "section${section}_scan_out$chain"]
      $section_out connect $out_net
    }
    move_port_net [$block findBTerm "scan_out\[$top_chain\]"] $out_net
    incr passed
  }
}

if {$passed != 24} {
  utl::error FLW 936 "Passed $passed section chains through, the top has 24"
}
utl::info FLW 937 "Section chains joined to scan_in and scan_out 2 to 25."
