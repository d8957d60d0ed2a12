# ============================================================================
# plant_hold_stages.tcl : bad input with hold stages under a new name
# ============================================================================
# Copies a partition database with BUFx2 stages (late_stage_<k>) ahead of
# register data pins, one a register in turn, until the stages alone take
# over BAD_LIMIT percent of cell area. No name of the flow's hold steps
# starts so, and the stages must break the hold buffer share.

read_db $::env(BAD_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit $::env(BAD_LIMIT)

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area as the target check counts it
set cell_area 0.0
set data_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} continue
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^(SDFH|DFF)} [$master getName]]} {
    set pin [$inst findITerm D]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend data_pins $pin
    }
  }
}
if {![llength $data_pins]} {
  error "no register data pin found"
}

# Each stage goes between the pin and its net, beside the register.
set stage  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set needed [expr {$limit / (100.0 - $limit) * $cell_area}]
set planted 0.0
set count 0
while {$planted <= $needed} {
  set pin [lindex $data_pins [expr {$count % [llength $data_pins]}]]
  set net [$pin getNet]
  set inst [odb::dbInst_create $block $stage late_stage_$count]
  $inst setLocation {*}[[$pin getInst] getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block late_stage_${count}_out]
  $pin disconnect
  $pin connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set planted [expr {$planted + [area $stage]}]
  incr count
}

puts [format "planted: %d stages late_stage_<k> (%s), %.1f um2 over %.1f um2 of cells, ahead of %d register data pins" \
        $count [$stage getName] $planted $cell_area [expr {min($count, [llength $data_pins])}]]
write_db $::env(BAD_OUT)
