# ============================================================================
# floorplan.tcl : msl_top die and core from the macro rows
# ============================================================================

source flow/msl_top/plan.tcl

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 932 [format "Core %.2f x %.2f um, columns %.2f um apart, partitions %.2f x %.2f um %.2f um apart" \
                     $core_width $core_height $column_pitch $partition_width $partition_height $partition_gap]
