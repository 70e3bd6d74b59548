# After the clock tree: macro clock pins onto the register tree, constraints
# against the built tree, balance at the slow corner, then timing repair at
# both corners

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_sink {inst} {
    return [expr {[$inst isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}]
}

proc input_of {inst} {
    return [$inst findITerm A]
}

proc output_of {inst} {
    return [$inst findITerm Y]
}

# Drivers of the nets that clock a sink, below a clock net and through the
# tree's buffers, without crossing a clock gate
proc leaf_drivers {block root_name} {
    set leaves {}
    set nets [list [$block findNet $root_name]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    set output [[output_of $inst] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[is_sink $inst]} {
                    incr sinks
                }
            }
            set driver [driver_of $net]
            if {$sinks && $driver ne "" && [is_repeater $driver]} {
                lappend leaves $driver
            }
        }
        set nets $next
    }
    return $leaves
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that feeds the leaf driver nearest to a point. A macro clock pin
# gets its own driver on that net, a sibling of the register leaves, so that
# its 25 fF load slows no register leaf.
proc nearest_feed {leaves x y} {
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return [[input_of $best] getNet]
}

proc add_driver {block master name x y input output} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [input_of $inst] connect $input
    [output_of $inst] connect $output
    return $inst
}

# Each read clock pin gets a buffer, and each write clock pin an inverter,
# beside the macro. The channel's shared write clock inverter goes.
set read_master [$db findMaster $::env(READ_CLOCK_BUFFER)]
set write_master [$db findMaster $::env(WRITE_CLOCK_INVERTER)]
set leaves_of {}
foreach {pins master suffix} [list $::macro_read_clocks $read_master read $::macro_write_clocks $write_master write] {
    dict for {name root} $pins {
        if {![dict exists $leaves_of $root]} {
            dict set leaves_of $root [leaf_drivers $block $root]
        }
        set pin [[$block findInst $name] findITerm [string index $suffix 0]clk]
        lassign [pin_centre $pin] x y
        set prefix [string range $name 0 [string last . $name]]
        set local [odb::dbNet_create $block ${prefix}${suffix}_clock_local]
        $local setSigType CLOCK
        $pin disconnect
        $pin connect $local
        add_driver $block $master ${prefix}${suffix}_clock_driver $x $y \
            [nearest_feed [dict get $leaves_of $root] $x $y] $local
    }
}
dict for {name root} $::write_inverters {
    set inverter [$block findInst $name]
    set output [[output_of $inverter] getNet]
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

# Latest arrival at a clock pin at the slow corner, in ps from the clock
# edge at its port. Only the slow corner's paths are read: with both corners
# loaded, the worst path at an inverted clock pin can be the fast corner's,
# which once put write clock pins up to 140 ps early.
proc clock_arrival {inst pin transition} {
    set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
    set paths [$vertex path_iterator $transition max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ (\S+) [\^v]max core_clk [\^v] } [$path tag] -> corner]} {
            utl::error FLW 852 "Unexpected clock path at [$inst getName]/$pin: [$path tag]"
        }
        if {$corner ne "slow"} {
            continue
        }
        set latency [expr {1e12 * ([$path arrival] - [[$path start_path] arrival])}]
        if {$arrival eq "" || $latency > $arrival} {
            set arrival $latency
        }
    }
    $paths finish
    if {$arrival eq ""} {
        utl::error FLW 853 "No slow corner clock arrival at [$inst getName]/$pin"
    }
    return $arrival
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# The core_clk tree as nodes: each buffer, inverter and clock gate, with
# its level, the node that drives it, and the sink pins {inst pin} it drives
proc clock_nodes {block} {
    set nodes [dict create]
    set nets [list [list [$block findNet core_clk] "" 0]]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net parent level
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                    set output [[clock_output $inst] getNet]
                    if {$output eq "NULL"} {
                        continue
                    }
                    dict set nodes $inst [dict create parent $parent level $level sinks {}]
                    lappend next [list $output $inst [expr {$level + 1}]]
                } elseif {[is_sink $inst] && $parent ne ""} {
                    set sinks [dict get $nodes $parent sinks]
                    lappend sinks [list $inst [[$iterm getMTerm] getName]]
                    dict set nodes $parent sinks $sinks
                }
            }
        }
        set nets $next
    }
    return $nodes
}

# Earliest and latest sink arrival below each node: {node {earliest latest}}
proc subtree_spans {nodes} {
    set spans [dict create]
    dict for {node info} $nodes {
        set arrivals [lmap sink [dict get $info sinks] {clock_arrival {*}$sink rise}]
        if {![llength $arrivals]} {
            continue
        }
        set span [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        while {$node ne ""} {
            if {[dict exists $spans $node]} {
                lassign [dict get $spans $node] earliest latest
                set span [list [expr {min($earliest, [lindex $span 0])}] [expr {max($latest, [lindex $span 1])}]]
            }
            dict set spans $node $span
            set node [dict get $nodes $node parent]
        }
    }
    return $spans
}

# Each change is journaled as {pin net buffer}: the pin's former net, and
# the delay buffer added ahead of it, if any, so that a pass can be undone.
# A resized node is journaled as {inst swap master}.
proc insert_delay {block master input name} {
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    set net [$input getNet]
    $input disconnect
    $input connect $delayed
    set buffer [add_driver $block $master $name {*}[[$input getInst] getLocation] $net $delayed]
    return [list $input $net $buffer]
}

proc undo {changes} {
    foreach change $changes {
        lassign $change pin net buffer
        if {$net eq "swap"} {
            $pin swapMaster $buffer
            continue
        }
        set current [$pin getNet]
        $pin disconnect
        $pin connect $net
        if {$buffer ne ""} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $current
        }
    }
}

# Reconnect a node one level up its tree, if the level above is a buffer
# and its delay brings the node nearer to the target. A net driven by a delay
# buffer takes no more loads, since the weak buffer is sized for the one
# input it drives.
proc move_up {inst offset} {
    set pin [clock_input $inst]
    set driver [driver_of [$pin getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return {}
    }
    set feeder [driver_of [[input_of $driver] getNet]]
    if {$feeder ne "" && [[$feeder getMaster] getName] eq $::env(CLOCK_DELAY_BUFFER)} {
        return {}
    }
    set transition [expr {[string match INV* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set stage [expr {[clock_arrival $inst [[$pin getMTerm] getName] $transition] -
                     [clock_arrival $driver A $transition]}]
    if {$stage > 2 * $offset} {
        return {}
    }
    set net [$pin getNet]
    $pin disconnect
    $pin connect [[input_of $driver] getNet]
    return [list $pin $net ""]
}

# The next larger clock buffer for a late node that cannot move up, such as
# a tree buffer driven by its gate that drives a long net
proc upsize {inst} {
    set sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    set master [$inst getMaster]
    set index [lsearch $sizes [$master getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return {}
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index+1]]
    return [list $inst swap $master]
}

# Balance at the slow corner. The tree builder leaves the gated subtrees up
# to 45 ps apart, and the ungated branch's own leaves 56 ps apart. The target
# is the leaf centre three quarters of the way up, since late subtrees can
# only move up by whole buffer delays while early ones take delay buffers.
# Each pass walks the core_clk tree from the top. A node whose whole subtree
# is late, with its centre more than 13 ps (about half a delay buffer) after
# the target, moves up one level, or is upsized where it cannot move. A node
# whose whole subtree is early by as much gets a delay buffer ahead of it.
# Nodes below a changed node wait for the next pass. Moving whole subtrees
# rather than their leaves keeps the load on each tree net as the tree
# builder sized it. A pass that leaves the sinks spread 5 ps wider than the
# best pass is undone, and balancing stops there.
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set window 13.0
set target ""
set journal {}
set spread ""
for {set pass 1} {$pass <= 8} {incr pass} {
    sta::find_timing 1
    set nodes [clock_nodes $block]
    set spans [subtree_spans $nodes]
    if {$target eq ""} {
        set centres {}
        dict for {node info} $nodes {
            if {[llength [dict get $info sinks]]} {
                lassign [dict get $spans $node] earliest latest
                lappend centres [expr {($earliest + $latest) / 2}]
            }
        }
        set target [lindex [lsort -real $centres] [expr {[llength $centres] * 3 / 4}]]
    }
    set earliest [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
    set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
    if {$spread ne "" && $latest - $earliest > $spread + 5.0} {
        utl::report [format "Clock balance pass %d: sinks %.1f to %.1f ps, wider than the best pass, %d changes undone" \
            $pass $earliest $latest [llength $journal]]
        undo $journal
        estimate_parasitics -placement
        break
    }
    set spread [expr {$spread eq "" ? $latest - $earliest : min($spread, $latest - $earliest)}]
    if {$pass == 8} {
        utl::report [format "Clock balance pass %d: sinks %.1f to %.1f ps" $pass $earliest $latest]
        break
    }

    set journal {}
    set changed {}
    set order [lsort -integer -index 0 [lmap node [dict keys $spans] {list [dict get $nodes $node level] $node}]]
    foreach node [lmap entry $order {lindex $entry 1}] {
        set parent [dict get $nodes $node parent]
        if {$parent ne "" && [dict exists $changed $parent]} {
            dict set changed $node 0
            continue
        }
        lassign [dict get $spans $node] low high
        set offset [expr {($low + $high) / 2 - $target}]
        set change {}
        if {$low > $target && $offset > $window} {
            set change [move_up $node $offset]
            if {![llength $change]} {
                set change [upsize $node]
            }
        } elseif {$high < $target && $offset < -$window} {
            set change [insert_delay $block $delay_master [clock_input $node] [$node getName]_delay$pass]
        }
        if {[llength $change]} {
            lappend journal $change
            dict set changed $node 1
        }
    }

    # Registers on a net that also feeds tree buffers are no subtree of their
    # own: an early one gets its own delay buffer
    dict for {node info} $nodes {
        set sinks [dict get $info sinks]
        set children [llength [lsearch -all -exact [lmap {child entry} $nodes {dict get $entry parent}] $node]]
        if {[dict exists $changed $node] || !$children} {
            continue
        }
        foreach sink $sinks {
            lassign $sink inst pin
            if {[clock_arrival $inst $pin rise] < $target - $window} {
                lappend journal [insert_delay $block $delay_master [$inst findITerm $pin] [$inst getName]_delay$pass]
            }
        }
    }
    utl::report [format "Clock balance pass %d: sinks %.1f to %.1f ps, target %.1f ps, %d nodes changed" \
        $pass $earliest $latest $target [llength $journal]]
    if {![llength $journal]} {
        break
    }
    estimate_parasitics -placement
}

# Tree and delay buffers left without loads go
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[output_of $inst] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
estimate_parasitics -placement

# Scan chain reorder, on the balanced tree and ahead of timing repair
source [file join [file dirname [file normalize [info script]]] scan_reorder.tcl]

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
