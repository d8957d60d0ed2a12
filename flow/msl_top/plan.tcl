# ============================================================================
# plan.tcl : msl_top macro rows and core size
# ============================================================================
# Sizes in um. Sourced by the floorplan and macro placement steps.

# The flow sources this inside a procedure, so the procedures below take
# what they need from the database themselves.
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "$master_name is not in the loaded libraries"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size fakeram7_64x256] memory_width memory_height
lassign [master_size msl_section]     partition_width partition_height

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Each column holds the transmit path buffer above its partition and the
# receive deskew buffer above that, both with their pins on the west edge,
# facing a 12 um pin channel. Columns have their own pitch of SRAM plus
# channel, and the partition row is centred under them. The west band holds
# the AXI slave and the clock root, and the north band the router registers,
# calendar, credit and alignment.
# Pitches are whole steps of the M3 and M5 track grid (0.144 um), so that
# partition pins meet the top's tracks and every gap stays within 12 um.
proc grid_floor {value} {
  return [expr {floor($value / 0.144 + 1e-6) * 0.144}]
}

set column_pitch     [grid_floor [expr {$memory_width + 12.0}]]
set channel          [expr {$column_pitch - $memory_width}]
set partition_pitch  [grid_floor [expr {$partition_width + min(12.0, max(2.0, $column_pitch - $partition_width))}]]
set partition_gap    [expr {$partition_pitch - $partition_width}]
set partition_row    [expr {8 * $partition_width + 7 * $partition_gap}]
set column_row       [expr {8 * $column_pitch}]

set west_band        24.0
set east_band        8.0
set south_gap        2.16
# The partition-to-memory channel carries each partition's north-edge buses
# sideways to the column channel west of its SRAMs. At 8 um, global routing
# overflowed at the mouth of every column channel (run 07). It is as wide
# as any channel may be.
set partition_memory 12.0
set memory_gap       6.0
set north_band       24.0
set margin           4.32

set row_width   [expr {max($column_row, $partition_row)}]
set core_width  [expr {$west_band + $row_width + $east_band}]
set core_height [expr {$south_gap + $partition_height + $partition_memory + 2 * $memory_height
                       + $memory_gap + $north_band}]
set core_width  [expr {ceil($core_width / 0.054) * 0.054}]
set core_height [expr {ceil($core_height / 0.270) * 0.270}]

# ----------------------------------------------------------------------------
# Macro origins from the core origin
# ----------------------------------------------------------------------------
# SRAM rows sit on the M4 track pitch (0.048 um), so that their pins meet the
# top's tracks.
set row_centre  [expr {$west_band + $row_width / 2}]
set column_x0   [grid_floor [expr {$row_centre - $column_row / 2}]]
set section_x0  [grid_floor [expr {$row_centre - $partition_row / 2}]]

set partition_y [expr {round($south_gap / 0.048) * 0.048}]
set transmit_y  [expr {round(($partition_y + $partition_height + $partition_memory) / 0.048) * 0.048}]
set receive_y   [expr {round(($transmit_y + $memory_height + $memory_gap) / 0.048) * 0.048}]

for {set section 0} {$section < 8} {incr section} {
  set memory_x($section)    [expr {$column_x0 + $section * $column_pitch + $channel}]
  set partition_x($section) [expr {$section_x0 + $section * $partition_pitch}]
}
