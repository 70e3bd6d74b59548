# Table macros in four pairs of columns, each pair facing one logic channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Logic area by strip: slots go to the channels, the DAC port registers to the
# east strip, and the lane, alignment, configuration and status logic to the
# west strip. Synthesis names registers after their module but not gates, so
# each gate joins the strip of the first register or macro that it feeds,
# found by walking back from them.
set macros {}
set strip {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock]} {
        if {![regexp {(?:^|\.)u_slot_(\d+)\.} $name -> slot]} {
            utl::error FLW 801 "Macro $name belongs to no slot"
        }
        dict set macros $slot $inst
        dict set strip $inst slot
    } elseif {[regexp {^u_slot_\d+\.} $name]} {
        dict set strip $inst slot
    } elseif {[regexp {^u_dac_out\.} $name]} {
        dict set strip $inst east
    } elseif {![string match _* $name]} {
        dict set strip $inst west
    }
}
set found [dict keys $strip]
set visited {}
while {[llength $found]} {
    set next {}
    foreach inst $found {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $visited $net]} {
                continue
            }
            dict set visited $net 1
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && ![dict exists $strip $source]} {
                    dict set strip $source [dict get $strip $inst]
                    lappend next $source
                }
            }
        }
    }
    set found $next
}

set area [dict create west 0.0 slot 0.0 east 0.0]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    set master [$inst getMaster]
    set group west
    if {[dict exists $strip $inst]} {
        set group [dict get $strip $inst]
    }
    dict set area $group [expr {[dict get $area $group] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set west_area [dict get $area west]
set slot_area [dict get $area slot]
set east_area [dict get $area east]
if {[dict size $macros] != 24} {
    utl::error FLW 802 "Found [dict size $macros] table macros, expected 24"
}

set macro_master [[dict get $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Widths. Eight columns with a halo on each side leave the free width, which
# is shared by logic area between the west strip and the four channels. The
# east strip only holds one register a code bit, so it gets a fixed 4.32 um.
set east_width 4.32
set free_width [expr {$core_right - $core_left - 8 * $macro_width - 16 * $halo_x - $east_width}]
set west_width [expr {$free_width * $west_area / ($west_area + $slot_area)}]
set channel_width [expr {($free_width - $west_width) / 4}]
set pair_width [expr {2 * $macro_width + 4 * $halo_x + $channel_width}]

utl::report [format "Macros: west %.0f um2, slots %.0f um2, east %.0f um2 of logic" \
    $west_area $slot_area $east_area]
utl::report [format "Macros: west strip %.2f um, channels %.2f um, east strip %.2f um" \
    $west_width $channel_width $east_width]

# Column stacks are centred vertically and sit on 2.16 um steps, which are
# both row boundaries and M4 tracks, so the macro pins stay on track
proc on_grid {value origin step} {
    return [expr {$origin + $step * round(($value - $origin) / $step)}]
}
set row_step [expr {2.16 * ceil(($macro_height + 2 * $halo_y) / 2.16)}]
set stack_height [expr {2 * $row_step + $macro_height}]
set stack_bottom [on_grid [expr {$core_bottom + ($core_top - $core_bottom - $stack_height) / 2}] 0 2.16]

# Slots 0 to 11 run up the west columns of pairs A to D, three to a column,
# and slots 12 to 23 come back down the east columns, so that slot 23 sits
# beside slot 0 and slot 11 beside slot 12. West columns are mirrored to face
# their pins east into the channel.
dict for {slot inst} $macros {
    if {$slot < 12} {
        set pair [expr {$slot / 3}]
        set row [expr {$slot % 3}]
        set x [expr {$core_left + $west_width + $pair * $pair_width + $halo_x}]
        set orientation MY
    } else {
        set pair [expr {(23 - $slot) / 3}]
        set row [expr {(23 - $slot) % 3}]
        set x [expr {$core_left + $west_width + $pair * $pair_width + 3 * $halo_x + $macro_width + $channel_width}]
        set orientation R0
    }
    set y [expr {$stack_bottom + $row * $row_step}]
    place_macro -macro_name [$inst getName] \
        -location [list [on_grid $x $core_left 0.054] $y] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}
