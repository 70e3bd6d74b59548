# Before the clock tree: wire model, clock gates fixed at the first branch, and
# the table macros' clock pins taken off the tree builder's view

# The platform models clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First branch at the middle of the die. It lies over a macro column, so the
# gates go to the rows 3 um west of that column, clear of its halo.
set die [$block getDieArea]
set branch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set branch_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {$branch_x > [$box xMin] - 3 * $dbu && $branch_x < [$box xMax] + 3 * $dbu &&
        $branch_y > [$box yMin] && $branch_y < [$box yMax]} {
        set branch_x [expr {[$box xMin] - 3 * $dbu}]
    }
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 8} {
    utl::error FLW 841 "Found [llength $gates] clock gates, expected 8"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

# Row and site under a point, with its orientation
proc site_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
            continue
        }
        set width [[$row getSite] getWidth]
        set site_x [expr {[$box xMin] + (($x - [$box xMin]) / $width) * $width}]
        return [list $site_x [$box yMin] [$row getOrient]]
    }
    return {}
}

# Channel gates in the column at the branch, write gates in the column west
# of it, one row each. They are placed on legal sites and FIXED, because the
# tree builder otherwise moves every gate towards its own registers, and a
# gate away from the first branch no longer stops its subtree at the root.
set row_height [expr {round(0.27 * $dbu)}]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![$inst isBlock]} {
        lappend fixed $inst
    }
}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set step 0
foreach inst $gates {
    # The library's x1 gate takes over 50 ps to drive the wire from the
    # branch to its subtree.
    $inst swapMaster $gate_master
    set master [$inst getMaster]
    set x [expr {$branch_x - ($step / 4) * 2 * $dbu}]
    set y [expr {$branch_y + ($step % 4 - 2) * $row_height}]
    set site [site_at $block $x $y]
    if {![llength $site]} {
        utl::error FLW 843 "No row under the branch for [$inst getName]"
    }
    lassign $site x y orient
    set width [$master getWidth]
    set height [$master getHeight]
    foreach other $fixed {
        set box [$other getBBox]
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
            set x [expr {[$box xMin] - $width}]
            lassign [site_at $block $x $y] x y orient
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend fixed $inst
    incr step
}
utl::report [format "Clock gates fixed at the first branch, %.2f %.2f um" \
    [expr {$branch_x / double($dbu)}] [expr {$branch_y / double($dbu)}]]

# The tree builder gives macro clock pins a tree of their own, clocked far
# ahead of the registers. The read clock pins come off the channel gates'
# nets, and each channel's write clock inverter comes off its write gate.
# The clock tree repair hook hangs them on the register tree's leaves.
set ::macro_read_clocks {}
set ::macro_write_clocks {}
set ::write_inverters {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set read_pin [$inst findITerm rclk]
    dict set ::macro_read_clocks [$inst getName] [[$read_pin getNet] getName]
    $read_pin disconnect

    set write_net [[$inst findITerm wclk] getNet]
    foreach iterm [$write_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inverter [$iterm getInst]
        }
    }
    if {![string match INV* [[$inverter getMaster] getName]]} {
        utl::error FLW 842 "[$inst getName]/wclk is not driven by an inverter"
    }
    set inverter_input [$inverter findITerm A]
    if {![dict exists $::write_inverters [$inverter getName]]} {
        dict set ::write_inverters [$inverter getName] [[$inverter_input getNet] getName]
    }
    dict set ::macro_write_clocks [$inst getName] [dict get $::write_inverters [$inverter getName]]
}
dict for {name net} $::write_inverters {
    [[$block findInst $name] findITerm A] disconnect
}
utl::report "Clock pins of [dict size $::macro_read_clocks] macros and [dict size $::write_inverters] write clock inverters held off the tree"
