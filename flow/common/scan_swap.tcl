# ============================================================================
# scan_swap.tcl : replace functional flops with scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 901 "scan_en drives no net, so scan flops can't be enabled"
}

# ----------------------------------------------------------------------------
# Flops to replace
# ----------------------------------------------------------------------------
# DFFHQNx1 to x3 have an SDFH twin of equal drive and the same QN output.
# Reset synchronizers use DFFASRHQN, which has no scan twin and stays off
# the chains. Any other sequential cell stops the flow here.
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    lappend plain_flops [list $inst "SDFHx${drive}_ASAP7_75t_${flavor}"]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]
            && ![string match DFFASRHQNx1_* $master_name]} {
    utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan twin"
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name with the same nets.
foreach entry $plain_flops {
  lassign $entry inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "$scan_master_name is not in the loaded libraries"
  }

  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
}

utl::info FLW 904 "Replaced [llength $plain_flops] flops with scan flops."
