# Holds the placed design and the flow settings to the floorplan and scan targets.
# Run from the project root with openroad. PLACED_ODB, FLOORPLAN_ODB and
# FLOW_CONFIG may name other databases and settings than the flow's own.

set results build/flow/results/asap7/gayal_dpc/base
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set failures 0

proc fail {message} {
    upvar failures failures
    puts "FAIL $message"
    incr failures
}

# flow settings
set settings {}
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set file [open $config]
foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    fail "signals are routed up to [dict get $settings MAX_ROUTING_LAYER], not M7"
}

# Starting utilization, counted on the floorplan with its taps and scan flops
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_odb
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target [dict get $settings CORE_TARGET_UTILIZATION]
puts [format "utilization at the floorplan %.1f%%, target %s%%" $utilization $target]
if {abs($utilization - $target) > 1.0} {
    fail "starting utilization is more than a point from the target"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.2f x %.2f um, aspect %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]
if {abs($aspect - [dict get $settings CORE_TARGET_ASPECT]) > 0.1} {
    fail "aspect ratio is off the target"
}

# everything else on the placed design
read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Keep-outs. No row may reach into a macro's halo, so that legalization keeps
# cells out of it. Once the cells sit on rows, none may be inside a halo
# either, taps aside. Global placement still overlaps the halos freely.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [regexp {(?:^|\.)u_slot_(\d+)\.} [$inst getName] -> slot]} {
        dict set macros $slot $inst
    }
}
proc in_halo {box macros halo_x halo_y} {
    foreach macro [dict values $macros] {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x &&
            [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
            return 1
        }
    }
    return 0
}
set rows_in_halo 0
foreach row [$block getRows] {
    incr rows_in_halo [in_halo [$row getBBox] $macros $halo_x $halo_y]
}
puts "$rows_in_halo rows inside macro halos"
if {$rows_in_halo} {
    fail "rows reach into the macro halos"
}

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set origin_x [$core xMin]
set origin_y [$core yMin]
set cells 0
set off_rows 0
set intruders 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getOrigin] x y
    if {($x - $origin_x) % $site_width || ($y - $origin_y) % $row_height} {
        incr off_rows
    }
    incr intruders [in_halo [$inst getBBox] $macros $halo_x $halo_y]
    incr cells
}
if {2 * $off_rows > $cells} {
    puts "$off_rows of $cells cells are not on rows yet, so cells in halos are left to legalization"
} elseif {$off_rows} {
    fail "$off_rows cells are off the rows after legalization"
} else {
    puts "$intruders cells inside macro halos"
    if {$intruders} {
        fail "cells sit inside the macro halos"
    }
}

# macros: 24, west columns mirrored to face their pins east, slots in pairs
set column_x {}
dict for {slot inst} $macros {
    set west [expr {$slot < 12}]
    set pair [expr {$west ? $slot / 3 : (23 - $slot) / 3}]
    set row [expr {$west ? $slot % 3 : (23 - $slot) % 3}]
    set expected [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "slot $slot macro is [$inst getOrient], expected $expected"
    }
    dict lappend column_x [expr {2 * $pair + !$west}] [[$inst getBBox] xMin]
    dict set row_y $pair,$west,$row [[$inst getBBox] yMin]
}
if {[dict size $macros] != 24} {
    fail "[dict size $macros] table macros found"
}
set previous -1
foreach column [lsort -integer [dict keys $column_x]] {
    set xs [lsort -unique [dict get $column_x $column]]
    if {[llength $xs] != 1 || $xs <= $previous} {
        fail "macro column $column is not one column east of the one before"
    }
    set previous [lindex $xs end]
}
dict for {key y} $row_y {
    lassign [split $key ,] pair west row
    if {$row && $y <= [dict get $row_y $pair,$west,[expr {$row - 1}]]} {
        fail "pair $pair column $west row $row is not north of row [expr {$row - 1}]"
    }
}

# pin sides: lanes west from lane 0 in the south, codes east in slot order,
# the rest south with core_clk at the centre
proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}
set lane_span {}
set last_code -1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_place $bterm] x y layer
    set side [expr {$x <= [$die xMin] + $dbu ? "west" : $x >= [$die xMax] - $dbu ? "east" : $y <= [$die yMin] + $dbu ? "south" : "north"}]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![regexp {^M[1-7]$} $layer]} {
        fail "$name is on $layer, above the signal layers"
    }
    if {[regexp {^lane_(?:data|clk)(\d)} $name -> lane]} {
        set expected west
        dict lappend lane_span $lane $y
    } elseif {[string match dac_* $name]} {
        set expected east
    } else {
        set expected south
    }
    if {$side ne $expected} {
        fail "$name is on the $side edge, expected $expected"
    }
    if {[regexp {^dac_code\[(\d+)\]} $name -> bit]} {
        dict set code_y $bit $y
    }
    if {$name eq "core_clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 20} {
        fail "core_clk is not at the centre of the south edge"
    }
}
for {set lane 1} {$lane < 4} {incr lane} {
    if {[tcl::mathfunc::min {*}[dict get $lane_span $lane]] <= [tcl::mathfunc::max {*}[dict get $lane_span [expr {$lane - 1}]]]} {
        fail "lane $lane pins are not north of lane [expr {$lane - 1}]"
    }
}
for {set bit 1} {$bit < 192} {incr bit} {
    if {[dict get $code_y $bit] <= [dict get $code_y [expr {$bit - 1}]]} {
        fail "dac_code\[$bit\] is not north of the bit before"
    }
}

# Supply pins on M9, and straps only on M1, M2 and M5 to M9. No supply shape
# on M6 or M7 is wider than the 0.544 um that those layers allow, which a via
# stack through them would break with its landing pads.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "$net_name has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set wide 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M1 M2 M5 M6 M7 M8 M9} && max([$shape getDX], [$shape getDY]) > 2 * $dbu} {
                fail "$net_name has a strap on $layer"
                break
            }
            if {$layer in {M6 M7} && min([$shape getDX], [$shape getDY]) > round(0.544 * $dbu)} {
                incr wide
            }
        }
    }
    if {$wide} {
        fail "$net_name has $wide shapes on M6 or M7 wider than 0.544 um"
    }
}

# Scan chains, traced from each scan_in to its scan_out through any buffers
# that repair put in. Each flop's clock is followed through buffers,
# inverters and clock gates back to a port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_port {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(ICG|BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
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
                lappend nets [[driver_of_inst $inst] getNet]
            }
        }
    }
    return {}
}
proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 12} {incr chain} {
    set expected [expr {$chain < 8 ? "core_clk" : "lane_clk[expr {$chain - 8}]"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set previous ""
    while 1 {
        lassign [scan_successor $net] kind next
        if {$kind ne "flop"} {
            break
        }
        set clock [clock_port [[$next findITerm CLK] getNet]]
        if {$clock ne $expected} {
            fail "chain $chain takes [$next getName] on $clock"
        }
        if {$previous ne "" && [string match *first_stage* [$previous getName]] &&
            [$next getName] ne [string map {first_stage q} [$previous getName]]} {
            fail "chain $chain leaves [$previous getName] for [$next getName], not its second stage"
        }
        set previous $next
        set net [[$next findITerm QN] getNet]
        incr count
        if {$count > $scan_flops} {
            fail "chain $chain loops"
            break
        }
    }
    if {$kind ne "port" || $next ne "scan_out\[$chain\]"} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$previous ne "" && [string match *first_stage* [$previous getName]]} {
        fail "chain $chain ends on the synchronizer stage [$previous getName]"
    }
    dict lappend lengths $expected $count
    incr chained $count
    puts "chain $chain: $expected, $count flops"
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are in a chain"
}
set core_lengths [dict get $lengths core_clk]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
    fail "core_clk chains are unbalanced: $core_lengths"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
