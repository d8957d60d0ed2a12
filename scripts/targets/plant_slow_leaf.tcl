# ============================================================================
# plant_slow_leaf.tcl : bad input with one slow rx_clk leaf
# ============================================================================
# Copies a partition database with the rx_clk leaf buffer of the most
# registers swapped for a hold delay cell, which must break the lane skew.

read_db $::env(BAD_DB)
set block [ord::get_db_block]

# Walk the rx_clk tree from its port to the leaf buffers
set pending [list [[$block findBTerm rx_clk] getNet]]
set seen {}
set leaf ""
set most 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDFH|DFF|ASYNC)} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap candidate [$inst getITerms] {
      if {![$candidate isOutputSignal] || [$candidate getNet] eq "NULL"} continue
      set candidate
    }] 0]
    if {$output eq ""} continue
    set registers 0
    foreach load [[$output getNet] getITerms] {
      if {[regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {[string match BUF* [[$inst getMaster] getName]] && $registers > $most} {
      set leaf $inst
      set most $registers
    }
    lappend pending [$output getNet]
  }
}
if {$leaf eq ""} {
  error "no rx_clk leaf buffer found"
}

set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "planted: [$leaf getName] ([[$leaf getMaster] getName], $most registers) is now [$slow getName]"
$leaf swapMaster $slow
write_db $::env(BAD_OUT)
