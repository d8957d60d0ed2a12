# ============================================================================
# export.tcl : scan netlist and chain table from a database
# ============================================================================
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out   $::env(SCAN_OUT)

# ----------------------------------------------------------------------------
# Section chains
# ----------------------------------------------------------------------------
# The top's chains run through the partitions, whose own table gives the
# flops and the inversion inside.
set section_chain {}
if {[info exists ::env(SCAN_SECTION_TABLE)]} {
  set file [open $::env(SCAN_SECTION_TABLE)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) inverted ([01])$} $line -> chain length inverted]} {
      dict set section_chain $chain [list $length $inverted]
    } elseif {$line ne ""} {
      utl::error FLW 951 "Unparsed line in the section chain table: $line"
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Scan loads of a net through buffers, inverters and lockup latches, each
# with the number of inversions on its way
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inversions
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list $bterm $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master_name]} {
        lappend found [list $iterm $inversions]
      } elseif {$master_name eq "msl_section" && [string match {scan_in*} $pin]} {
        lappend found [list $iterm $inversions]
      } elseif {[regexp {^(BUF|INV|HB|DLL)} $master_name]} {
        set step [string match INV* $master_name]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set table    [open $out/chains.txt w]
set chained  0
set chain_of_flop {}
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 952 "scan_in\[$chain\] is missing or drives no net"
  }

  set net [$scan_in getNet]
  set flops {}
  set length 0
  set inversions 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 953 "Chain $chain has [llength $loads] scan loads after $length flops"
    }
    lassign [lindex $loads 0] load step
    incr inversions $step

    if {[string match *BTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 954 "Chain $chain ends on [$load getName]"
      }
      break
    }

    set inst [$load getInst]
    if {[[$inst getMaster] getName] eq "msl_section"} {
      regexp {\[(\d+)\]} [[$load getMTerm] getName] -> section_in
      if {![dict exists $section_chain $section_in]} {
        utl::error FLW 955 "Chain $chain enters [$inst getName] and no section table was given"
      }
      lassign [dict get $section_chain $section_in] section_length section_inverted
      incr length $section_length
      incr inversions $section_inverted
      set net [[$inst findITerm "scan_out\[$section_in\]"] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 956 "[$inst getName] scan_out\[$section_in\] drives no net"
      }
      continue
    }

    if {[dict exists $chain_of_flop [$inst getName]]} {
      utl::error FLW 957 "Chain $chain loops at [$inst getName]"
    }
    dict set chain_of_flop [$inst getName] $chain
    lappend flops $inst
    incr length
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }

  incr chained [llength $flops]
  dict set chain_members $chain $flops
  puts $table "chain $chain length $length inverted [expr {$inversions % 2}]"
  utl::info FLW 958 "Chain $chain: $length flops, [llength $flops] of them at this level."
}
close $table

if {$chained != $scan_flops} {
  utl::error FLW 959 "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The table above still holds the intact chain, so the simulation must see
# the cut. The database file is not written.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set flops [dict get $chain_members $::env(SCAN_BREAK)]
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  [$victim findITerm SI] disconnect
  utl::warn FLW 960 "Chain $::env(SCAN_BREAK) cut at the SI pin of [$victim getName]"
}

# ----------------------------------------------------------------------------
# Netlist and cell types
# ----------------------------------------------------------------------------
write_verilog $out/netlist.v

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set file [open $out/masters.txt w]
dict for {name master} $masters {
  set signal_pins [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  puts $file "$name [expr {[llength $signal_pins] ? "logic" : "physical"}]"
}
close $file
