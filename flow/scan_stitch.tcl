# Scan chains stitched by location after global placement: eight on core_clk,
# whose gated and ungated branches count as one domain, and one on each lane
# clock. A synchronizer's first stage is always followed by its own second
# stage, so that its output reaches no other flop and no chain ends on it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The source of a net through buffers and inverters and, with gates set,
# through clock gates: {port NAME}, {inst INSTANCE} or nothing
proc source_of {net through_gates} {
    global source_cache
    set key $net,$through_gates
    if {![info exists source_cache($key)]} {
        set source_cache($key) [trace_source $net $through_gates]
    }
    return $source_cache($key)
}

proc trace_source {net through_gates} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {$through_gates && [string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list inst $driver]
        }
    }
    return {}
}

# A walk north up the west half of a group and back south down the east half,
# in rows of 2.16 um taken alternately west to east and east to west
proc serpentine {units dbu} {
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set order {}
    foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] \
            direction {increasing decreasing} {
        set keyed {}
        foreach unit $part {
            lassign $unit x y
            set row [expr {int($y / (2.16 * $dbu))}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
        }
        set keyed [lsort -integer -index 1 $keyed]
        foreach entry [lsort -integer -$direction -index 0 $keyed] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# scan flops by clock port
set domains {}
set clock_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [source_of [[$inst findITerm CLK] getNet] 1] kind clock
    if {$kind ne "port" || $clock ni {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}} {
        utl::error FLW 821 "Scan flop [$inst getName] has no clock port of a chain"
    }
    dict lappend domains $clock $inst
    dict set clock_of $inst $clock
}

# First stages sample a port or a flop of another clock. Each travels with
# the flop of its own clock that samples it.
set first_stages {}
set fed {}
dict for {inst clock} $clock_of {
    lassign [source_of [[$inst findITerm D] getNet] 0] kind source
    if {$kind eq "port"} {
        lappend first_stages $inst
    } elseif {$kind eq "inst" && [dict exists $clock_of $source]} {
        if {[dict get $clock_of $source] ne $clock} {
            lappend first_stages $inst
        } else {
            dict lappend fed $source $inst
        }
    }
}
set second_of {}
foreach inst $first_stages {
    if {[dict exists $fed $inst]} {
        dict set second_of $inst [lindex [dict get $fed $inst] 0]
    }
}

set units {}
set seconds [dict values $second_of]
dict for {clock flops} $domains {
    foreach inst $flops {
        if {$inst in $seconds} {
            continue
        }
        set members [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend members [dict get $second_of $inst]
        }
        set box [$inst getBBox]
        dict lappend units $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $members]
    }
}

# Chains 0 to 7 take core_clk in bands of equal flop count from west to
# east, chains 8 to 11 take the lane clocks
set chains {}
set core_units [lsort -integer -index 0 [dict get $units core_clk]]
set total [llength [dict get $domains core_clk]]
set counted 0
set bands {}
foreach unit $core_units {
    dict lappend bands [expr {min(7, $counted * 8 / $total)}] $unit
    incr counted [llength [lindex $unit 2]]
}
dict for {chain band} $bands {
    dict set chains $chain [list core_clk [serpentine $band $dbu]]
}
foreach lane {0 1 2 3} {
    dict set chains [expr {8 + $lane}] [list lane_clk$lane [serpentine [dict get $units lane_clk$lane] $dbu]]
}

# stitching
set scan_hold [$block findNet scan_hold]
dict for {chain entry} $chains {
    lassign $entry clock ordered
    if {[lindex $ordered end 2 end] in $first_stages} {
        set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set wire 0
    set last [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set last_x [$last xMin]
    set last_y [$last yMin]
    foreach unit $ordered {
        foreach inst [lindex $unit 2] {
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[string map {. _} [$inst getName]]"]
                $output connect $previous
            }
            set box [$inst getBBox]
            incr wire [expr {abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]
            set last_x [$box xMin]
            set last_y [$box yMin]
            incr flops
        }
    }

    # The scan output was tied low until now. Its old driver chain goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set driver [[lindex [$old getITerms] 0] getInst]
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $input
    }

    utl::report [format "Scan chain %2d: %-9s %5d flops, %6.0f um of hops" \
        $chain $clock $flops [expr {$wire / double($dbu)}]]
}

# the hold tie is left without loads
if {[llength [$scan_hold getITerms]] != 1} {
    utl::error FLW 822 "[expr {[llength [$scan_hold getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy [[lindex [$scan_hold getITerms] 0] getInst]
odb::dbNet_destroy $scan_hold

# Port buffers
# The flow buffered the ports before the chains existed, when the scan ports
# had no loads, so every chain port gets its own buffer beside its pin here.
# They are built in odb, because insert_buffer stops on the estimator's state
# after the edits above (EST-0104).
set db [ord::get_db]
proc port_buffer {block master name port} {
    set core [$block getCoreArea]
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

for {set chain 0} {$chain < 12} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set outside [$port getNet]
    set buffer [port_buffer $block [$db findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain $port]
    set inside [odb::dbNet_create $block scan_in_buffered_$chain]
    foreach iterm [$outside getITerms] {
        $iterm disconnect
        $iterm connect $inside
    }
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside

    set port [$block findBTerm "scan_out\[$chain\]"]
    set inside [$port getNet]
    set buffer [port_buffer $block [$db findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain $port]
    set outside [odb::dbNet_create $block scan_out_buffered_$chain]
    $port disconnect
    $port connect $outside
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
}

# Every scan port, the enable too, must now meet exactly one buffer
set bare {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    set pin [lindex $iterms 0]
    if {[llength $iterms] != 1 || ![string match BUF* [[[$pin getInst] getMaster] getName]] ||
        [$pin isOutputSignal] != ([$bterm getIoType] eq "OUTPUT")} {
        lappend bare [$bterm getName]
    }
}
if {[llength $bare]} {
    utl::error FLW 823 "Scan ports without a buffer of their own: [join $bare {, }]"
}
utl::report "Scan port buffers: 24"
