# Die and core outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect $::env(CORE_TARGET_ASPECT)

# The floorplan step drops dead logic right after this hook (about 5,000
# cells of the first synthesis), so it goes before the count
eliminate_dead_logic

# Flops count at the size of their scan twin, which replaces them right after
# the floorplan. Macros count in full.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set row_height [expr {[[$tap getSite] getHeight] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set macro_rows 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set macro_rows [expr {$macro_rows + [$master getHeight] / double($dbu) / $row_height}]
        incr macro_count
        continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set master [$db findMaster SDF${edge}x${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Each row segment ends in two endcaps, and taps add about one cell per
# 100 um of row. The eight macro columns cut each row of the macro band into
# six segments: the west strip, four channels and the east strip. Two passes
# settle the estimate, since the row count follows the outline.
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set taps 0
foreach pass {1 2} {
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    set width [expr {sqrt($core_area * $aspect)}]
    set rows [expr {$core_area / $width / $row_height}]
    set segments [expr {$rows + 5 * $macro_rows / 8}]
    set taps [expr {round($rows * $width / 100 + 2 * $segments)}]
}

# Core width on 8 sites (0.432 um, also 9 M5 tracks) and height on 8 rows
# (2.16 um, also 45 M4 tracks), so that macros on row boundaries keep their
# pins on track. The margin keeps the same grid.
set margin 2.16
set core_width [expr {0.432 * round($width / 0.432)}]
set core_height [expr {2.16 * round($core_area / $width / 2.16)}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::report [format "Outline: cells %.1f um2, %d macros %.1f um2, about %d taps %.1f um2" \
    $cell_area $macro_count $macro_area $taps [expr {$taps * $tap_area}]]
utl::report [format "Outline: core %.3f x %.3f um, %.1f%% utilization" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]
