# After the clock tree: macro clock pins onto the register tree, constraints
# against the built tree, then timing repair at both corners

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Leaf nets below a clock net, through the tree's buffers: {net x y} for each
# net that clocks a register, at its driver
proc clock_leaves {block root_name} {
    set leaves {}
    set nets [list [$block findNet $root_name]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[string match SDF* $master]} {
                    incr registers
                }
            }
            if {$registers} {
                lassign [$driver getLocation] x y
                lappend leaves [list $net $x $y]
            }
        }
        set nets $next
    }
    if {![llength $leaves]} {
        utl::error FLW 851 "No register leaves below $root_name"
    }
    return $leaves
}

proc nearest_leaf {leaves x y} {
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each read clock pin joins the nearest leaf of its channel gate's tree
set leaves_of {}
dict for {name root} $::macro_read_clocks {
    if {![dict exists $leaves_of $root]} {
        dict set leaves_of $root [clock_leaves $block $root]
    }
    set pin [[$block findInst $name] findITerm rclk]
    $pin connect [nearest_leaf [dict get $leaves_of $root] {*}[pin_centre $pin]]
}

# Each write clock pin gets its own inverter beside it, fed from the nearest
# leaf of its write gate's tree. The channel's shared inverter goes.
set inverter_master [$db findMaster $::env(WRITE_CLOCK_INVERTER)]
dict for {name root} $::macro_write_clocks {
    if {![dict exists $leaves_of $root]} {
        dict set leaves_of $root [clock_leaves $block $root]
    }
    set macro [$block findInst $name]
    set pin [$macro findITerm wclk]
    lassign [pin_centre $pin] x y
    set prefix [string range $name 0 [string last . $name]]
    set inverter [odb::dbInst_create $block $inverter_master ${prefix}write_clock_inverter]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set local [odb::dbNet_create $block ${prefix}write_clock_local]
    $local setSigType CLOCK
    $pin disconnect
    $pin connect $local
    [$inverter findITerm Y] connect $local
    [$inverter findITerm A] connect [nearest_leaf [dict get $leaves_of $root] $x $y]
}
dict for {name root} $::write_inverters {
    set inverter [$block findInst $name]
    set output [[$inverter findITerm Y] getNet]
    odb::dbInst_destroy $inverter
    if {$output ne "NULL" && ![llength [$output getITerms]]} {
        odb::dbNet_destroy $output
    }
}
utl::report "Clock pins of [dict size $::macro_read_clocks] macros joined to the register tree"

# SDC_FILE is unset by this stage. The constraints read again now measure
# the port budgets from the built tree.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
estimate_parasitics -placement

# Latest arrival of the rising edge at a clock pin, from the clock's edge at
# its port, in ps at the slow corner
proc clock_arrival {inst pin} {
    set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    return [expr {1e12 * ([$path arrival] - [[$path start_path] arrival])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Register clock pins below a clock net, through the tree's buffers
proc tree_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[string match SDF* $master]} {
                    lappend found $inst
                }
            }
        }
        set nets $next
    }
    return $found
}

proc arrival_span {registers} {
    set arrivals [lsort -real [lmap inst $registers {clock_arrival $inst CLK}]]
    return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# The tree builder balances the gated subtrees against the ungated registers
# only coarsely (up to 60 ps apart at the slow corner). Each gate is moved up
# one level of the core_clk tree where its subtree is late, and gets a delay
# buffer ahead of it where the subtree is early, until every subtree is
# centred within 13 ps of the ungated registers, about half a buffer delay. A write clock inverter that
# is late against its tree moves up one level too.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_registers {}
foreach gate $gates {
    dict set gate_registers $gate [tree_registers [[$gate findITerm GCLK] getNet]]
}
set ungated [tree_registers [$block findNet core_clk]]
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
for {set pass 1} {$pass <= 4} {incr pass} {
    sta::find_timing 1
    lassign [arrival_span $ungated] earliest latest
    set target [expr {($earliest + $latest) / 2}]
    set changed 0
    utl::report [format "Clock balance pass %d: ungated registers %.1f to %.1f ps" $pass $earliest $latest]
    foreach gate $gates {
        lassign [arrival_span [dict get $gate_registers $gate]] earliest latest
        set offset [expr {($earliest + $latest) / 2 - $target}]
        utl::report [format "  %s: %.1f to %.1f ps" [$gate getName] $earliest $latest]
        set clock_pin [$gate findITerm CLK]
        set driver [driver_of [$clock_pin getNet]]
        if {$offset > 13 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            $clock_pin disconnect
            $clock_pin connect [[$driver findITerm A] getNet]
            incr changed
        } elseif {$offset < -13} {
            set buffer [odb::dbInst_create $block $delay_master [$gate getName]_delay$pass]
            $buffer setLocation {*}[$gate getLocation]
            $buffer setPlacementStatus PLACED
            set delayed [odb::dbNet_create $block [$gate getName]_delayed$pass]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $delayed
            [$buffer findITerm Y] connect $delayed
            incr changed
        }
    }
    dict for {name root} $::macro_write_clocks {
        set inverter [$block findInst [string range $name 0 [string last . $name]]write_clock_inverter]
        set gate [driver_of [$block findNet $root]]
        lassign [arrival_span [dict get $gate_registers $gate]] earliest latest
        set input [$inverter findITerm A]
        set driver [driver_of [$input getNet]]
        set arrival [clock_arrival [$block findInst $name] wclk]
        utl::report [format "  %s/wclk: %.1f ps" $name $arrival]
        if {$arrival > $latest + 10 &&
            [string match BUF* [[$driver getMaster] getName]]} {
            $input disconnect
            $input connect [[$driver findITerm A] getNet]
            incr changed
        }
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}

# Tree and delay buffers left without loads go
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
