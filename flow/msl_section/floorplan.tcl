# ============================================================================
# floorplan.tcl : msl_section die and core at the frozen outline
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
# The outline is fixed at the RTL freeze (34.56 x 99.36 um, 1:3 at 58%
# starting utilization), since the top's floorplan rests on it. The margin
# of four rows holds the pins and keeps cells off the die edge.
set margin      1.080
set core_width  32.400
set core_height 97.200
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
utl::info FLW 921 [format "Cells %.1f um2 after scan, core %.3f x %.3f um (%.1f%% utilization), die %.3f x %.3f um" \
                     $cell_area $core_width $core_height $utilization $die_width $die_height]
