# Before the clock tree: wire model, clock gates at the first branch, and the
# table macros' clock pins taken off the tree builder's view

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

# Two columns of four rows; the detailed placer settles them on free sites.
# Note that the tree builder then moves each gate towards its own registers.
set row_height [expr {round(0.27 * $dbu)}]
set step 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set x [expr {$branch_x - ($step / 4) * 2 * $dbu}]
    set y [expr {$branch_y + ($step % 4 - 2) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr step
}
utl::report [format "Clock gates at the first branch, %.2f %.2f um" \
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
