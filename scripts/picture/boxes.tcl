# ============================================================================
# boxes.tcl : instance outlines of a placed database
# ============================================================================
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Macros by master, every other cell but taps as a standard cell
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "TAPCELL*" $master]} {
    continue
  }
  set kind cell
  if {$master eq "fakeram7_64x256"} {
    set kind sram
  }
  if {$master eq "msl_section"} {
    set kind section
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
