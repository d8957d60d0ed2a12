# ============================================================================
# macros.tcl : msl_top SRAM columns and partition row
# ============================================================================

source flow/msl_top/plan.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by section
# ----------------------------------------------------------------------------
# Section s owns u_section<s>, the SRAM under u_tx_buffer<s> and the SRAM
# under u_rx_buffer<s>.
# Halos keep cells off the macro edges, where the pins and the grid's vias
# are. Rows are cut to the same width around the macros.
# The flow's macro step sources this file in its own scope and reads halo_x
# and halo_y afterwards, so these names differ from its own.
lassign $::env(MACRO_PLACE_HALO) halo_width halo_height
set halo_width  [expr {round($halo_width * $dbu)}]
set halo_height [expr {round($halo_height * $dbu)}]

set placed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]

  if {$master_name eq "msl_section" && [regexp {^u_section([0-7])$} $name -> section]} {
    set x [expr {$core_x + $partition_x($section)}]
    set y [expr {$core_y + $partition_y}]
  } elseif {$master_name eq "fakeram7_64x256" && [regexp {^u_tx_buffer([0-7])\.} $name -> section]} {
    set x [expr {$core_x + $memory_x($section)}]
    set y [expr {$core_y + $transmit_y}]
  } elseif {$master_name eq "fakeram7_64x256" && [regexp {^u_rx_buffer([0-7])\.} $name -> section]} {
    set x [expr {$core_x + $memory_x($section)}]
    set y [expr {$core_y + $receive_y}]
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 933 "$name ($master_name) has no place in the plan"
  } else {
    continue
  }

  # R0 keeps every SRAM pin on the west edge, facing its channel.
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_width $halo_height $halo_width $halo_height
  incr placed
}

if {$placed != 24} {
  utl::error FLW 934 "Placed $placed macros, the plan has 8 partitions and 16 SRAMs"
}
utl::info FLW 935 "Placed 8 partitions and 16 SRAMs."
