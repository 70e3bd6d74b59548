# Checks that stop the flow after global placement: timing setup (an
# unconstrained endpoint among others), names in the constraints, macro
# legality and supply connections. Runs as a hook, or alone on a database with
# the SDC read.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# timing setup
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    utl::warn FLW 831 "[lindex $problem 0] [lrange $problem 1 10]"
    incr failures
}

# macros inside the core, on the placement grid and apart
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        utl::warn FLW 832 "Macro $name is not fixed in place"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::warn FLW 833 "Macro $name lies outside the core"
        incr failures
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        utl::warn FLW 834 "Macro $name is off the placement grid"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::warn FLW 835 "Macro $name overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}

# Every supply pin sits on a supply net of its kind, the grid has no loose
# shapes, and each macro's M4 supply bars carry vias up into its M5 grid.
# Standard cells are not legal yet, so their rail contact is left to the
# detailed placer's checks.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            utl::warn FLW 836 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr failures
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        utl::warn FLW 837 "$net_name: $message"
        incr failures
    }
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] && [$shape getBlockVia] ne "NULL" &&
                [[[$shape getBlockVia] getBottomLayer] getName] eq "M4"} {
                lappend vias [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set count 0
        foreach {x y} $vias {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                incr count
            }
        }
        if {!$count} {
            utl::warn FLW 838 "Macro [$inst getName] has no $net_name vias from M4 to its grid"
            incr failures
        }
    }
}

# Names in the constraints of every mode, read again into the finished
# netlist. The mode files go last, because shift holds scan_en by case
# analysis and nothing after this needs the functional constraints again.
foreach sdc $::env(MODE_SDC_FILES) {
    tee -variable messages -quiet [list read_sdc $sdc]
    foreach line [split $messages \n] {
        if {[regexp {STA-\d+\].* not found} $line]} {
            utl::warn FLW 839 "[file tail $sdc]: $line"
            incr failures
        }
    }
}

if {$failures} {
    utl::error FLW 830 "$failures placement checks failed"
}
utl::report "Placement checks passed: timing setup, constraint names, [llength $macros] macros, supply connections"
