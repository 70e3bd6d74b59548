# ECO on the routed block: scan port buffers, shift-mode hold and slew repair

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# libraries, routed database and parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}

# The session times shift mode only. Its slew limits equal those of
# functional mode, and OpenSTA can't replace the functional input delays of
# the lane scan ports, which carry a reference pin.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/shift.sdc
set_propagated_clock [all_clocks]

# The flow's SPEF goes into each corner by name. A single read_spef left the
# fast corner's hold a few ps off sign-off's.
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# state before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

report_worst_slack -min
report_check_types -max_slew -violators

remove_fillers
global_route -start_incremental

# Scan port buffers
# A guard. The stitching stage (flow/scan_stitch.tcl) gives every scan port a
# buffer of its own, so on the released layout this step finds no port to
# buffer (runs e2-eco and m1-make-signoff). A scan port that still meets a
# flop or a gate directly gets a buffer here, found by query rather than by
# name.
proc port_is_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal]} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
            continue
        }
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set buffered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
    }
    if {[port_is_buffered $bterm]} {
        continue
    }
    regexp {^(scan_in|scan_out)\[(\d+)\]$} $name -> kind index
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$kind eq "scan_in"} {
        set cell BUFx2_ASAP7_75t_L
    } else {
        set cell BUFx4_ASAP7_75t_L
    }
    insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] \
        -buffer_name ${kind}_buffer_$index -net_name ${kind}_buffered_$index
    lappend buffered $name
}
utl::report "Buffers on [llength $buffered] scan ports: [join $buffered {, }]"

# Slew
# The repair reads the extracted parasitics. Global-route estimates missed
# them both ways: 1.5 times low on channel_write[143] of r1-route, and high
# on the scan enable tree of r2-route (343 ps at SE pins that extraction puts
# under the limit). The case on scan_en is lifted for the repair, which
# skips a net held constant.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 1 [get_ports scan_en]
report_check_types -max_slew -violators

# Shift-mode hold
# Shift ties scan_en high, and the lane chains' ports then follow their lane
# clocks, on which the flow never repaired hold.
report_worst_slack -min
repair_timing -hold -hold_margin 15
report_worst_slack -min
report_worst_slack -max

# Legalisation of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != $count} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "Wires removed from [dict size $touched] nets"

global_route -end_incremental

# Routing
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 861 "Nets left unrouted after the ECO"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
