# Gray write pointer timing of each lane into its first synchronizer stage

proc fail {message} {
    puts "POINTER_TIMING FAIL: $message"
    exit 1
}

# ODB_FILE and SPEF_FILE name the database and its extracted parasitics, else the flow's
# latest database and final SPEF are taken.
set results build/flow/results/asap7/gayal_dpc/base
if {[info exists ::env(ODB_FILE)]} {
    set odb $::env(ODB_FILE)
} else {
    set odb ""
    foreach stage {6_final 5_route 4_cts 3_place} {
        if {[file exists $results/$stage.odb]} {
            set odb $results/$stage.odb
            break
        }
    }
}
if {$odb eq "" || ![file exists $odb]} {
    fail "no database (ODB_FILE or the flow's results)"
}
if {[info exists ::env(SPEF_FILE)]} {
    set spef $::env(SPEF_FILE)
    if {![file exists $spef]} {
        fail "no parasitics at $spef"
    }
} elseif {[file exists $results/6_final.spef]} {
    set spef $results/6_final.spef
} else {
    set spef ""
}
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
if {![file exists $sdc]} {
    fail "no constraints at $sdc"
}

# slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]
if {[llength $libraries] != 10} {
    fail "found [llength $libraries] slow LVT and SLVT libraries, expected 10"
}

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $sdc
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
} message]} {
    fail "setup: $message"
}
puts "[file tail $odb], parasitics [expr {$spef eq "" ? "estimated from placement" : "from $spef"}]"

# Arrival at each first stage D pin, counted from the lane clock edge at its port, so the lane
# clock tree is included. The spread compares late arrivals with late ones and early with early,
# because the Gray register's clock path is shared and would otherwise take both derates.
sta::find_timing 1
set spread_limit 150.0
set source_limit 850.0
set failures {}
foreach lane {0 1 2 3} {
    set pins [get_pins -quiet u_lane_buffer_$lane.g_sync*.u_sync.first_stage*/D]
    if {[llength $pins] != 4} {
        fail "lane $lane has [llength $pins] first stage D pins, expected 4"
    }
    set arrivals [dict create max {} min {}]
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set figures {}
        foreach analysis {max min} {
            foreach edge {rise fall} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $edge $analysis]
                if {$path eq "NULL"} {
                    fail "no arrival at [get_full_name $pin]"
                }
                # The tag names the launching clock and edge, and lane clocks rise at time zero.
                if {![regexp "$analysis lane_clk$lane \\^ " [$path tag]]} {
                    fail "[get_full_name $pin] is not launched by the rising edge of lane_clk$lane"
                }
                set arrival [expr {1e12 * [$path arrival]}]
                dict lappend arrivals $analysis $arrival
                lappend figures [format "%s %s %.1f" $analysis $edge $arrival]
            }
        }
        puts "lane $lane [get_full_name $pin]: [join $figures {, }] ps"
    }
    set late [dict get $arrivals max]
    set early [dict get $arrivals min]
    set latest [tcl::mathfunc::max {*}$late]
    set late_spread [expr {$latest - [tcl::mathfunc::min {*}$late]}]
    set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set spread [expr {max($late_spread, $early_spread)}]
    puts [format "lane %d: spread %.1f ps late, %.1f ps early, source to first stage %.1f ps" \
        $lane $late_spread $early_spread $latest]
    if {$spread > $spread_limit} {
        lappend failures [format "lane %d spread %.1f ps over %.0f" $lane $spread $spread_limit]
    }
    if {$latest > $source_limit} {
        lappend failures [format "lane %d source to first stage %.1f ps over %.0f" $lane $latest $source_limit]
    }
}

# Only extracted parasitics count.
if {$spef eq ""} {
    lappend failures "no extracted parasitics, the figures above are placement estimates"
}
if {[llength $failures]} {
    fail [join $failures ", "]
}
puts "POINTER_TIMING PASS"
