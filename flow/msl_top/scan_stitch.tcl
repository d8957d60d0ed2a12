# ============================================================================
# scan_stitch.tcl : msl_top own chains and section pass-through
# ============================================================================

source flow/common/scan_stitch.tcl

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
