# Scan chains reordered by clock leaf on the built tree, to save hold buffers on the hops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The next scan input or scan output on a net, through buffers and inverters:
# {flop INSTANCE} or {port NAME}
proc scan_next {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return {}
}

# The instance that drives a net through buffers and inverters, or nothing
proc data_source {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [driver_pin $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_flops {block chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        lassign [scan_next $net] kind next
        if {$kind ne "flop"} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            utl::error FLW 871 "Scan chain $chain loops"
        }
    }
    if {$kind ne "port" || $next ne "scan_out\[$chain\]"} {
        utl::error FLW 872 "Scan chain $chain does not reach scan_out\[$chain\]"
    }
    return $flops
}

proc leaf_of {flop} {
    set driver [driver_pin [[$flop findITerm CLK] getNet]]
    if {$driver eq ""} {
        utl::error FLW 873 "Scan flop [$flop getName] has an undriven clock"
    }
    return [[$driver getInst] getName]
}

# hops inside one leaf, and their length in um
proc chain_figures {flops} {
    set shared 0
    set length 0
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
        if {[leaf_of $previous] eq [leaf_of $flop]} {
            incr shared
        }
        lassign [centre $previous] x0 y0
        lassign [centre $flop] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $shared $length]
}

# chains as stitched, with the net ahead of each chain's first flop and the
# input of the buffer at each scan output
set chains {}
set heads {}
set tail_pins {}
set domain_of {}
for {set chain 0} {$chain < 12} {incr chain} {
    set flops [chain_flops $block $chain]
    dict set chains $chain $flops
    dict set heads $chain [[[lindex $flops 0] findITerm SI] getNet]
    set port_driver [driver_pin [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$port_driver eq "" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
        utl::error FLW 875 "scan_out\[$chain\] has no buffer of its own"
    }
    dict set tail_pins $chain [[$port_driver getInst] findITerm A]
    foreach flop $flops {
        dict set domain_of $flop $chain
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[dict size $domain_of] != $scan_flops} {
    utl::error FLW 874 "[dict size $domain_of] of $scan_flops scan flops are in a chain"
}

proc clock_domain {chain} {
    return [expr {$chain < 8 ? "core_clk" : "lane_clk[expr {$chain - 8}]"}]
}

proc nearest {candidates x y} {
    set best ""
    dict for {key position} $candidates {
        lassign $position candidate_x candidate_y
        set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $key
            set best_distance $distance
        }
    }
    return $best
}

# New order of each chain
set reordered {}
set totals {0 0 0 0}
dict for {chain flops} $chains {
    # A first stage samples a port or a flop of another clock. It and the flop
    # behind it that samples it stay together as one unit.
    set units {}
    set first_stages {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set source [data_source [[$flop findITerm D] getNet]]
        set first [expr {$source eq "port" || ($source ne "" && [dict exists $domain_of $source] &&
            [clock_domain [dict get $domain_of $source]] ne [clock_domain $chain])}]
        if {$first} {
            dict set first_stages $flop 1
        }
        set next [lindex $flops [expr {$index + 1}]]
        if {$first && $next ne "" && [data_source [[$next findITerm D] getNet]] eq $flop} {
            lappend units [list $flop $next]
            incr index
        } else {
            lappend units [list $flop]
        }
    }

    # units grouped by the clock leaf of their first flop, each group at the
    # mean of its units
    set groups {}
    foreach unit $units {
        dict lappend groups [leaf_of [lindex $unit 0]] $unit
    }
    set centres {}
    dict for {leaf members} $groups {
        set sum_x 0
        set sum_y 0
        foreach unit $members {
            lassign [centre [lindex $unit 0]] unit_x unit_y
            incr sum_x $unit_x
            incr sum_y $unit_y
        }
        dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set leaves [dict size $groups]

    # From the scan input on, the nearest group next, and inside a group the
    # nearest unit next
    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set order {}
    while {[dict size $centres]} {
        set leaf [nearest $centres $x $y]
        set members {}
        foreach unit [dict get $groups $leaf] {
            dict set members $unit [centre [lindex $unit 0]]
        }
        dict unset centres $leaf
        while {[dict size $members]} {
            set unit [nearest $members $x $y]
            dict unset members $unit
            lappend order $unit
            lassign [centre [lindex $unit end]] x y
        }
    }

    # A first stage left without its second may not end the chain
    if {[dict exists $first_stages [lindex $order end end]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set new_flops [concat {*}$order]
    lassign [chain_figures $flops] shared_before length_before
    lassign [chain_figures $new_flops] shared_after length_after
    set totals [lmap total $totals figure [list $shared_before $shared_after $length_before $length_after] {
        expr {$total + $figure}
    }]
    dict set reordered $chain $new_flops
    utl::report [format "Scan order %2d: %-9s %4d flops on %3d leaves, hops inside a leaf %4d before, %4d after, %5.0f and %5.0f um" \
        $chain [clock_domain $chain] [llength $flops] $leaves $shared_before $shared_after \
        [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
}

# Restitching
# Each scan input and each scan output buffer moves to its new predecessor.
# The nets they leave are noted by name, because the cleanup below destroys
# some of them.
set left {}
dict for {chain flops} $reordered {
    set previous [dict get $heads $chain]
    foreach flop $flops {
        set input [$flop findITerm SI]
        if {[$input getNet] ne $previous} {
            lappend left [[$input getNet] getName]
            $input disconnect
            $input connect $previous
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set tail [dict get $tail_pins $chain]
    if {[$tail getNet] ne $previous} {
        lappend left [[$tail getNet] getName]
        $tail disconnect
        $tail connect $previous
    }
}

# Buffers and inverters that served only the old hops are left without
# loads, and go with their nets
set removed 0
foreach name [lsort -unique $left] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [driver_pin $net]
        if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

# The chains traced again must hold the same flops in the new order, and a
# first stage is followed by its own second stage and never ends a chain
dict for {chain flops} $reordered {
    set traced [chain_flops $block $chain]
    if {$traced ne $flops} {
        utl::error FLW 876 "Scan chain $chain traces to [llength $traced] flops, not its new order of [llength $flops]"
    }
    set previous ""
    foreach flop $traced {
        if {$previous ne "" && [string match *first_stage* [$previous getName]] &&
            [$flop getName] ne [string map {first_stage q} [$previous getName]]} {
            utl::error FLW 877 "Scan chain $chain leaves [$previous getName] for [$flop getName]"
        }
        set previous $flop
    }
    if {[string match *first_stage* [$previous getName]]} {
        utl::error FLW 878 "Scan chain $chain ends on [$previous getName]"
    }
    if {[lsort [lmap flop $traced {$flop getName}]] ne [lsort [lmap flop [dict get $chains $chain] {$flop getName}]]} {
        utl::error FLW 879 "Scan chain $chain changed its flops"
    }
}

lassign $totals shared_before shared_after length_before length_after
utl::report [format "Scan order: hops inside a leaf %d before, %d after; %.0f and %.0f um of hops; %d hop buffers removed" \
    $shared_before $shared_after [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $removed]

estimate_parasitics -placement
