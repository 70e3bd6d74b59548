# Release 1.1 lane-fault change as an ECO on the routed 1.0.1 block

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Stage databases
# Each stage writes its database, and a run starts after the newest one that
# is younger than what it was made from. Remove a database to redo its stage.
set change_file $::env(ECO_CHANGE)
set placed_odb $::env(RESULTS_DIR)/5_4_eco_place.odb
set routed_odb $::env(RESULTS_DIR)/5_5_eco_route.odb
set figures_file $::env(OBJECTS_DIR)/lane_fault_figures.tcl
set wires_file $::env(OBJECTS_DIR)/lane_fault_wires.tcl

proc current {file source} {
    expr {[file exists $file] && [file mtime $file] > [file mtime $source]}
}

if {[current $placed_odb $change_file] && [current $routed_odb $placed_odb]} {
    set stage fill
    set start_odb $routed_odb
} elseif {[current $placed_odb $change_file] && [file exists $figures_file]} {
    set stage route
    set start_odb $placed_odb
} else {
    set stage edit
    set start_odb $::env(ECO_BASE)/6_final.odb
}
utl::report "Lane-fault ECO from stage $stage, on $start_odb"
set stage_start [clock seconds]

proc stage_done {name} {
    global figures stage_start
    dict set figures seconds_$name [expr {[clock seconds] - $stage_start}]
    utl::report "Stage $name took [dict get $figures seconds_$name] s"
    set stage_start [clock seconds]
}

read_db $start_odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set figures {}
if {$stage ne "edit"} {
    source $figures_file
}

proc save_figures {} {
    global figures figures_file
    set file [open $figures_file w]
    puts $file [list set figures $figures]
    close $file
}

# ODB keeps the brackets of a flattened name escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\[ [ \\] ]} $name
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port or clock gate that a clock net comes from, through the tree's
# buffers and inverters: {port NAME}, {gate INSTANCE} or nothing
proc clock_source {net} {
    global clock_sources
    set start $net
    if {[info exists clock_sources($start)]} {
        return $clock_sources($start)
    }
    set source {}
    while {$net ne "NULL"} {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set source [list port $port]
            break
        }
        set driver [driver_pin $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [list gate [plain_name [$inst getName]]]
            break
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set clock_sources($start) $source
    return $source
}

# The flop whose data comes through buffers and inverters onto a net, or a
# port, or nothing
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

# The pin on a net that starts the scan hop to the next scan input or scan
# output, through buffers and inverters
proc hop_start {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getBTerms]] || [hop_start $output] ne "")} {
                return $iterm
            }
        }
    }
    return ""
}

# The next scan input or scan output on a net: {flop INSTANCE}, {port NAME}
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
            utl::error FLW 881 "Scan chain $chain loops"
        }
    }
    if {$kind ne "port" || $next ne "scan_out\[$chain\]"} {
        utl::error FLW 882 "Scan chain $chain does not reach scan_out\[$chain\]"
    }
    return $flops
}

proc report_slack {when} {
    global figures
    dict set figures setup_$when [worst_slack -max -scene slow]
    dict set figures hold_$when [worst_slack -min -scene fast]
    utl::report [format "Worst slack %s the ECO: setup %.1f ps (slow), hold %.1f ps (fast)" \
        $when [dict get $figures setup_$when] [dict get $figures hold_$when]]
}

# Fill is taken out only around the places given, a few um either side of
# each in its own row and the two rows above and below
proc clear_fill {block places} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [expr {[$box yMax] - [$box yMin]}]
    }
    set fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            set box [$inst getBBox]
            dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set removed {}
    foreach place $places {
        lassign $place x y width
        set reach [expr {4 * $width + 2000}]
        foreach row_y [dict keys $rows] {
            set height [dict get $rows $row_y]
            if {$row_y + $height < $y - 2.5 * $height || $row_y > $y + 2.5 * $height ||
                ![dict exists $fill $row_y]} {
                continue
            }
            foreach entry [dict get $fill $row_y] {
                lassign $entry x_min x_max inst
                if {$x_max > $x - $reach && $x_min < $x + $reach} {
                    dict set removed $inst 1
                }
            }
        }
    }
    set names {}
    foreach inst [dict keys $removed] {
        lappend names [$inst getName]
        odb::dbInst_destroy $inst
    }
    return $names
}

# Legalisation of the given cells with every other cell locked
proc legalise {block movable} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# A routed net's wire in three numbers, for the count of rerouted nets
proc wire_sum {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set sum 0
    set weighted 0
    for {set index 0} {$index < [$wire count]} {incr index} {
        set value [$wire getData $index]
        incr sum $value
        incr weighted [expr {($index + 1) * $value}]
    }
    list [$wire count] $sum $weighted
}

if {$stage eq "edit"} {
    # Timing of the released layout
    foreach corner [sta::scenes] {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    report_slack before

    # state at the start
    set start_state {}
    foreach inst [$block getInsts] {
        dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    proc pin_list {net} {
        set pins [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        lsort $pins
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [pin_list $net]
    }
    set clock_sinks {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set clock_sinks [$net getName] [pin_list $net]
        }
    }
    set file [open $wires_file w]
    puts $file "set wires_before {"
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            puts $file [list [$net getName] [wire_sum $net]]
        }
    }
    puts $file "}"
    close $file

    source $::env(FASTROUTE_TCL)
    global_route -start_incremental

    # The change, one Tcl list a line
    set removed_registers {}
    set registers {}
    set endpoints {}
    set inputs {}
    set cells {}
    set file [open $change_file]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        switch [lindex $fields 0] {
            same {
                utl::report "Register [lindex $fields 1] keeps its name ([lindex $fields 2] in the new netlist)"
            }
            remove {
                lappend removed_registers [lindex $fields 1]
            }
            register {
                lappend registers [lrange $fields 1 end]
            }
            endpoint {
                lappend endpoints [lrange $fields 1 end]
            }
            input {
                dict set inputs [lindex $fields 1] [lrange $fields 2 end]
            }
            cell {
                lappend cells [lrange $fields 1 end]
            }
            default {
                utl::error FLW 883 "Can't read this line of $change_file: $line"
            }
        }
    }
    close $file

    # New names keep the number of the new netlist's cell or net
    proc new_name {kind name} {
        global block
        set base lane_fault_${kind}_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
        set candidate $base
        set count 0
        while {[expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}] ne "NULL"} {
            set candidate ${base}_[incr count]
        }
        return $candidate
    }

    # New flops, each as the scan twin of its mapped master
    set new_flops {}
    set net_of {}
    foreach register $registers {
        lassign $register name master output_net clock_kind clock_name
        if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
            utl::error FLW 884 "No scan twin for $master of $name"
        }
        if {[$block findInst [db_name $name]] ne "NULL"} {
            utl::error FLW 885 "Register $name is in the layout already"
        }
        set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] [db_name $name]]
        set net [odb::dbNet_create $block [new_name net $output_net]]
        [$flop findITerm QN] connect $net
        dict set net_of $output_net $net
        dict set new_flops $name [list $flop $clock_kind $clock_name]
    }

    # Cone inputs: register and macro pins, and ports behind their input buffer
    dict for {net_name source} $inputs {
        lassign $source kind name pin
        if {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                utl::error FLW 886 "No port $name in the layout"
            }
            set net [$bterm getNet]
            while {[llength [$net getITerms]] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
                set net [[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
            }
        } elseif {[dict exists $new_flops $name]} {
            continue
        } else {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                utl::error FLW 887 "No pin $name/$pin in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [new_name net $net_name]]
                [$inst findITerm $pin] connect $net
            }
        }
        dict set net_of $net_name $net
    }

    # Cone cells
    set new_cells {}
    foreach cell $cells {
        set pins [lassign $cell name master]
        set master_db [$db findMaster $master]
        if {$master_db eq "NULL"} {
            utl::error FLW 888 "No master $master for $name"
        }
        set inst [odb::dbInst_create $block $master_db [new_name cell $name]]
        foreach {pin net_name} $pins {
            if {[regexp {^1'b} $net_name]} {
                utl::error FLW 889 "$name/$pin is tied to a constant, which the ECO does not build"
            }
            if {![dict exists $net_of $net_name]} {
                dict set net_of $net_name [odb::dbNet_create $block [new_name net $net_name]]
            }
            [$inst findITerm $pin] connect [dict get $net_of $net_name]
        }
        lappend new_cells $inst
    }

    # Endpoints move to the new cones, and the old nets are swept below
    set old_nets {}
    foreach endpoint $endpoints {
        lassign $endpoint name pin net_name
        if {[dict exists $new_flops $name]} {
            set inst [lindex [dict get $new_flops $name] 0]
        } else {
            set inst [$block findInst [db_name $name]]
        }
        if {$inst eq "NULL" || ![dict exists $net_of $net_name]} {
            utl::error FLW 890 "Can't connect $name/$pin to $net_name"
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
        $iterm connect [dict get $net_of $net_name]
    }

    # Registers that are gone leave their chain, which closes behind them
    foreach name $removed_registers {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} {
            utl::error FLW 891 "No register $name to remove"
        }
        set scan_input [[$inst findITerm SI] getNet]
        set hop [hop_start [[$inst findITerm QN] getNet]]
        if {$hop ne ""} {
            $hop disconnect
            $hop connect $scan_input
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                lappend old_nets [$net getName]
            }
        }
        odb::dbInst_destroy $inst
    }

    # Sweep of the old cones: logic left without loads goes with its nets,
    # which are held by name because the sweep destroys some of them
    set removed_cells {}
    set nets $old_nets
    while {[llength $nets]} {
        set net [$block findNet [lindex $nets end]]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [$net isSpecial] || [load_count $net]} {
            continue
        }
        set driver [driver_pin $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {[is_register $inst] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} ||
            [$net getSigType] eq "CLOCK"} {
            if {[string match *QN [[$driver getMTerm] getName]] && [llength [$net getITerms]] == 1} {
                utl::warn FLW 892 "Register [plain_name [$inst getName]] now drives nothing"
            }
            continue
        }
        set outputs {}
        set inputs_of {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs [$iterm getNet]
            } else {
                lappend inputs_of [$iterm getNet]
            }
        }
        if {[lsearch -exact -not [lmap output $outputs {load_count $output}] 0] >= 0} {
            continue
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            odb::dbNet_destroy $output
        }
        lappend nets {*}[lmap input $inputs_of {$input getName}]
    }
    dict set figures removed_cells [lmap name $removed_cells {plain_name $name}]
    dict set figures removed_registers $removed_registers
    utl::report "Old cones: [llength $removed_cells] cells removed"

    # Placement
    # Each new cell starts at the mean of its nets' other pins, the fixed ones
    # from the layout and the new ones as they stand, repeated until it
    # settles. A net with many fixed pins pulls towards its driver only.
    set new_insts [concat $new_cells [lmap {name entry} $new_flops {lindex $entry 0}]]
    set is_new {}
    foreach inst $new_insts {
        dict set is_new $inst 1
    }
    set anchors {}
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $anchors $net]} {
                continue
            }
            set fixed {}
            set driver {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[dict exists $is_new $other_inst]} {
                    continue
                }
                lappend fixed [centre $other_inst]
                if {[$other isOutputSignal]} {
                    set driver [list [centre $other_inst]]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            dict set anchors $net [expr {[llength $fixed] > 8 && [llength $driver] ? $driver : $fixed}]
        }
    }
    set all_x 0
    set all_y 0
    set all_count 0
    dict for {net points} $anchors {
        foreach point $points {
            incr all_x [lindex $point 0]
            incr all_y [lindex $point 1]
            incr all_count
        }
    }
    set position {}
    foreach inst $new_insts {
        dict set position $inst [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
    }
    for {set pass 0} {$pass < 50} {incr pass} {
        foreach inst $new_insts {
            set sum_x 0.0
            set sum_y 0.0
            set weight 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![dict exists $anchors $net]} {
                    continue
                }
                set points [dict get $anchors $net]
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst ne $inst && [dict exists $is_new $other_inst]} {
                        lappend points [dict get $position $other_inst]
                    }
                }
                foreach point $points {
                    set sum_x [expr {$sum_x + [lindex $point 0] / double([llength $points])}]
                    set sum_y [expr {$sum_y + [lindex $point 1] / double([llength $points])}]
                }
                if {[llength $points]} {
                    incr weight
                }
            }
            if {$weight} {
                dict set position $inst [list [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}]]
            }
        }
    }

    set core [$block getCoreArea]
    set places {}
    set movable {}
    foreach inst $new_insts {
        lassign [dict get $position $inst] x y
        set master [$inst getMaster]
        set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        lappend places [list $x $y [$master getWidth]]
        dict set movable [$inst getName] 1
    }
    set fill_removed [clear_fill $block $places]
    legalise $block $movable

    # Clock and scan
    # Each new flop takes the clock leaf of the nearest flop on the same clock
    # branch, and joins that flop's chain beside it. A flop whose neighbour is
    # the second stage of a synchronizer goes behind it, so that the pair
    # stays together.
    set flops_by_source {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $is_new $inst]} {
            dict lappend flops_by_source [clock_source [[$inst findITerm CLK] getNet]] $inst
        }
    }
    set off_chain {}
    dict for {name entry} $new_flops {
        lassign $entry flop clock_kind clock_name
        set source [list $clock_kind $clock_name]
        if {![dict exists $flops_by_source $source]} {
            utl::error FLW 893 "No flop in the layout is clocked from $clock_kind $clock_name, as $name is"
        }
        lassign [centre $flop] x y
        set nearest ""
        foreach candidate [dict get $flops_by_source $source] {
            lassign [centre $candidate] candidate_x candidate_y
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $candidate
                set best $distance
            }
        }
        [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
        [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]

        set scan_input [[$nearest findITerm SI] getNet]
        set previous [data_source $scan_input]
        if {$previous ne "" && $previous ne "port" &&
            [data_source [[$nearest findITerm D] getNet]] eq $previous} {
            set hop [hop_start [[$nearest findITerm QN] getNet]]
            if {$hop eq ""} {
                # The scan input then takes the flop's own output, so that no pin floats
                dict set off_chain $name "[plain_name [$nearest getName]] ends no hop"
                [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
                continue
            }
            [$flop findITerm SI] connect [[$nearest findITerm QN] getNet]
            $hop disconnect
            $hop connect [[$flop findITerm QN] getNet]
            set side after
        } else {
            [$flop findITerm SI] connect $scan_input
            [$nearest findITerm SI] disconnect
            [$nearest findITerm SI] connect [[$flop findITerm QN] getNet]
            set side before
        }
        utl::report [format "%s: clock leaf %s, scan %s %s, %.1f um away" $name \
            [[[$nearest findITerm CLK] getNet] getName] $side [plain_name [$nearest getName]] [expr {$best / double($dbu)}]]
    }
    dict for {name reason} $off_chain {
        utl::warn FLW 894 "$name is left off the scan chains: $reason"
    }
    dict set figures off_chain $off_chain

    # chains traced from port to port
    set chained {}
    set chain_lines {}
    for {set chain 0} {$chain < 12} {incr chain} {
        set flops [chain_flops $block $chain]
        set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set last_x [$box xMin]
        set last_y [$box yMin]
        set wire 0
        foreach flop $flops {
            set box [$flop getBBox]
            incr wire [expr {abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]
            set last_x [$box xMin]
            set last_y [$box yMin]
            dict set chained $flop $chain
        }
        set clock [expr {$chain < 8 ? "core_clk" : "lane_clk[expr {$chain - 8}]"}]
        lappend chain_lines [format "Scan chain %2d: %-9s %5d flops, %6.0f um of hops" \
            $chain $clock [llength $flops] [expr {$wire / double($dbu)}]]
        utl::report [lindex $chain_lines end]
    }
    dict set figures chains $chain_lines
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {[dict size $chained] + [dict size $off_chain] != $scan_flops} {
        utl::error FLW 895 "[dict size $chained] of $scan_flops scan flops are in a chain"
    }

    # Repair of the touched nets
    # The released parasitics are read again over placement estimates, so
    # that only the new nets keep estimates. The estimator stops on its own
    # state after the edits above (EST-0104) unless it starts afresh.
    # Everything but the touched nets is held by dont_touch, the clock nets
    # too.
    global_connect
    estimate_parasitics -placement
    foreach id {1648 1650 1651} {
        suppress_message STA $id
    }
    foreach corner [sta::scenes] {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    foreach id {1648 1650 1651} {
        unsuppress_message STA $id
    }
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net]} {
            dict set touched $name $net
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && (![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK")} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $start_state [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set before_repair {}
    foreach inst [$block getInsts] {
        dict set before_repair [$inst getName] 1
    }
    report_check_types -max_slew -max_capacitance -violators
    repair_design -slew_margin $::env(SLEW_MARGIN)
    repair_timing -setup -setup_margin 0
    foreach object $held {
        $object setDoNotTouch 0
    }

    # Hold on the touched nets
    # repair_timing stops on a load that belongs to a held cell (RSZ-3009),
    # so each flop input on a touched net that is short of the margin gets
    # delay buffers of its own, one at a time.
    set hold_margin 15.0
    set short_pins {}
    dict for {name net} $touched {
        if {[$block findNet $name] eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]] &&
                [[$iterm getMTerm] getName] in {D SI}} {
                lappend short_pins [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    set hold_count 0
    foreach entry $short_pins {
        lassign $entry inst pin_name
        set pin [get_pins [$inst getName]/$pin_name]
        lassign [centre $inst] x y
        for {set count 0} {$count < 8} {incr count} {
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack] || $slack >= $hold_margin} {
                break
            }
            incr hold_count
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name lane_fault_hold_$hold_count -net_name lane_fault_hold_net_$hold_count
        }
        if {$count} {
            utl::report [format "Hold: %d buffers ahead of %s/%s, now %.1f ps" $count \
                [plain_name [$inst getName]] $pin_name [get_property $pin slack_min]]
        }
    }

    set repair_buffers {}
    foreach inst [$block getInsts] {
        if {![dict exists $before_repair [$inst getName]]} {
            lappend repair_buffers $inst
        }
    }
    dict set figures repair_buffers [llength $repair_buffers]
    utl::report "Repair: [llength $repair_buffers] buffers"
    if {[llength $repair_buffers]} {
        set places {}
        set movable {}
        foreach inst $repair_buffers {
            lassign [centre $inst] x y
            lappend places [list $x $y [[$inst getMaster] getWidth]]
            dict set movable [$inst getName] 1
        }
        lappend fill_removed {*}[clear_fill $block $places]
        legalise $block $movable
    }
    check_placement -verbose
    dict set figures fill_removed $fill_removed

    # Every start cell that stays keeps its master, place and orientation
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_state $name] &&
            [dict get $start_state $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        utl::error FLW 896 "Start cells changed: [join [lrange $moved 0 9] {, }]"
    }

    # The clock tree keeps its sinks, new flops aside
    dict for {name pins} $clock_sinks {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 897 "Clock net $name is gone"
        }
        set now {}
        foreach pin [pin_list $net] {
            if {![dict exists $new_flops [plain_name [lindex [split $pin /] 0]]]} {
                lappend now $pin
            }
        }
        if {$now ne $pins} {
            utl::error FLW 898 "Clock net $name changed its sinks"
        }
    }

    # Counts
    set added {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_state [$inst getName]] || [[$inst getMaster] isFiller]} {
            continue
        }
        set name [plain_name [$inst getName]]
        if {[dict exists $new_flops $name]} {
            dict lappend added flops $name
        } elseif {[lsearch -exact $repair_buffers $inst] >= 0} {
            dict lappend added buffers $name
        } else {
            dict lappend added logic $name
        }
    }
    dict set figures added $added

    # Wires of every net whose pins changed or moved
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net]} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $start_state [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    dict set figures rerouted [lsort [dict keys $touched]]
    utl::report "Nets to route: [dict size $touched]"

    global_route -end_incremental
    write_db $placed_odb
    stage_done edit
    save_figures
    set stage route
}

if {$stage eq "route"} {
    # Detailed routing of the touched nets. The router also moves some of
    # their neighbours, which are counted against the wires at the start.
    # The access points stored in the database (-no_pin_access) would save
    # the pin access, but the router stops on the new cells, which have none.
    set report $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt
    detailed_route -output_drc $report -or_seed 1 -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
    if {![design_is_routed]} {
        utl::error FLW 899 "Nets left unrouted after the ECO"
    }

    source $wires_file
    set moved {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && [dict exists $wires_before $name] &&
            [lsearch -exact -sorted [dict get $figures rerouted] $name] < 0 &&
            [dict get $wires_before $name] ne [wire_sum $net]} {
            lappend moved $name
        }
    }
    dict set figures neighbours $moved
    utl::report "Routing: [llength [dict get $figures rerouted]] touched nets routed, [llength $moved] more moved by the router"
    write_db $routed_odb
    stage_done route
    save_figures
    set stage fill
}

# Fill and supplies
set fill_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        dict set fill_before [$inst getName] 1
    }
}
filler_placement $::env(FILL_CELLS)
set fill_added {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] && ![dict exists $fill_before [$inst getName]]} {
        lappend fill_added [$inst getName]
    }
}
global_connect
check_placement -verbose

# Timing on extracted parasitics. The database is written first, because
# extraction drops the router's patches, and it takes its final name once
# the summary is out, so that make sees a failed run.
set filled_odb $::env(RESULTS_DIR)/6_1_fill.odb
write_db $filled_odb.part
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_1_fill.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_1_fill.spef
}
report_slack after
report_check_types -max_slew -max_capacitance -violators
stage_done fill

# Summary
set added [dict get $figures added]
utl::report "Lane-fault ECO summary"
utl::report [format "  cells removed      %4d" [expr {[llength [dict get $figures removed_cells]] + [llength [dict get $figures removed_registers]]}]]
foreach kind {logic flops buffers} {
    utl::report [format "  cells added, %-7s %3d" $kind [expr {[dict exists $added $kind] ? [llength [dict get $added $kind]] : 0}]]
}
utl::report [format "  nets rerouted      %4d (%d touched, %d neighbours moved by the router)" \
    [expr {[llength [dict get $figures rerouted]] + [llength [dict get $figures neighbours]]}] \
    [llength [dict get $figures rerouted]] [llength [dict get $figures neighbours]]]
utl::report [format "  fill cells         %4d removed around the new cells, %d placed in the gaps left" \
    [llength [dict get $figures fill_removed]] [llength $fill_added]]
foreach line [dict get $figures chains] {
    utl::report "  $line"
}
utl::report [format "  worst setup slack  %6.1f ps before, %6.1f ps after (slow)" \
    [dict get $figures setup_before] [dict get $figures setup_after]]
utl::report [format "  worst hold slack   %6.1f ps before, %6.1f ps after (fast)" \
    [dict get $figures hold_before] [dict get $figures hold_after]]
utl::report "  stage times        [join [lmap name {edit route fill} {
    expr {[dict exists $figures seconds_$name] ? "$name [dict get $figures seconds_$name] s" : "$name -"}
}] {, }]"
utl::report "Removed cells: [join [dict get $figures removed_cells] { }]"
if {[dict exists $added flops]} {
    utl::report "Added flops: [join [dict get $added flops] { }]"
}
utl::report "Neighbours moved by the router: [join [lmap name [dict get $figures neighbours] {plain_name $name}] { }]"
# Names for the comparison with the start
set file [open $::env(REPORTS_DIR)/lane_fault_eco_changes.txt w]
foreach {title names} [list \
        "removed cells" [concat [dict get $figures removed_cells] [dict get $figures removed_registers]] \
        "removed fill" [dict get $figures fill_removed] \
        "added flops" [expr {[dict exists $added flops] ? [dict get $added flops] : {}}] \
        "added logic" [expr {[dict exists $added logic] ? [dict get $added logic] : {}}] \
        "added buffers" [expr {[dict exists $added buffers] ? [dict get $added buffers] : {}}] \
        "added fill" $fill_added \
        "rerouted nets, touched" [lmap name [dict get $figures rerouted] {plain_name $name}] \
        "rerouted nets, moved by the router" [lmap name [dict get $figures neighbours] {plain_name $name}]] {
    puts $file "# $title: [llength $names]"
    foreach name $names {
        puts $file $name
    }
}
close $file
utl::report "Names of the changed cells and nets: $::env(REPORTS_DIR)/lane_fault_eco_changes.txt"

file rename -force $filled_odb.part $filled_odb
