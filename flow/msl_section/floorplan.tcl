# ============================================================================
# floorplan.tcl : msl_section die and core from synthesized area
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area after scan insertion
# ----------------------------------------------------------------------------
# The scan swap follows the floorplan, so each plain flop is counted at the
# width of its scan twin.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [$master getWidth]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavor]} {
    set width [[$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"] getWidth]
  }
  set cell_area [expr {$cell_area + double($width) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
# Width is a whole number of sites and height a whole number of rows. The
# margin of four rows holds the pins and keeps cells off the die edge.
set site_width  0.054
set row_height  0.270
set margin      1.080

set core_area   [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width  [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {$core_width * $::env(CORE_ASPECT_RATIO)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

utl::info FLW 921 [format "Cells %.1f um2 after scan, core %.3f x %.3f um, die %.3f x %.3f um" \
                     $cell_area $core_width $core_height $die_width $die_height]
