# Gray write pointer timing of each lane into its first synchronizer stage, at SS and FF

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

# One session for each corner, because with both loaded the fast corner takes the slow
# delays. Without POINTER_CORNER the script runs itself at SS and at FF.
if {![info exists ::env(POINTER_CORNER)]} {
    set ::env(ODB_FILE) $odb
    if {$spef ne ""} {
        set ::env(SPEF_FILE) $spef
    }
    set ::env(SDC_FILE) $sdc
    set failures {}
    foreach corner {SS FF} {
        set ::env(POINTER_CORNER) $corner
        set status [catch {exec timeout 3600 openroad -no_init -no_splash -exit -threads 2 [info script] 2>@1} output]
        set verdict ""
        foreach line [split $output \n] {
            if {[regexp {^\[(INFO|WARNING)|^child process exited} $line]} {
                continue
            }
            if {[regexp {^POINTER_TIMING } $line]} {
                set verdict $line
                continue
            }
            puts $line
        }
        if {$status || $verdict ne "POINTER_TIMING PASS"} {
            regsub {^POINTER_TIMING (FAIL: )?} $verdict {} reason
            if {$reason eq ""} {
                set reason "session ended without a verdict"
            }
            lappend failures "$corner: $reason"
        }
    }
    if {[llength $failures]} {
        fail [join $failures "; "]
    }
    puts "POINTER_TIMING PASS"
    exit 0
}

# one corner
set corner $::env(POINTER_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] != 10} {
    fail "found [llength $libraries] LVT and SLVT libraries for corner $corner, expected 10"
}

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_db $odb
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_sdc $sdc
} message]} {
    fail "setup: $message"
}
set parasitics [expr {$spef eq "" ? "estimated from placement" : "from $spef"}]
puts "$corner: [file tail $odb], parasitics $parasitics"

# POINTER_RESULTS_DIR, if set, takes a table with one line for each bit
set results_file ""
if {[info exists ::env(POINTER_RESULTS_DIR)]} {
    set results_file [open $::env(POINTER_RESULTS_DIR)/pointer_$corner.tsv w]
    puts $results_file "# corner $corner, database $odb, parasitics $parasitics, constraints $sdc"
    puts $results_file [join {corner lane bit source first_stage late_ps early_ps source_delay_ps bound_slack_ps} "\t"]
}

# Arrival at each first stage D pin, counted from the lane clock edge at its port, so the lane
# clock tree is included. The spread compares late arrivals with late ones and early with early,
# because the Gray register's clock path is shared and would otherwise take both derates.
# The source delay is the one that the 850 ps bound judges, from the source register's clock pin.
sta::find_timing 1
set spread_limit 150.0
set source_limit 850.0
set failures {}
foreach lane {0 1 2 3} {
    set pins {}
    foreach pin [get_pins -quiet u_lane_buffer_$lane.g_sync*.u_sync.first_stage*/D] {
        lappend pins [list [get_full_name $pin] $pin]
    }
    if {[llength $pins] != 4} {
        fail "lane $lane has [llength $pins] first stage D pins, expected 4"
    }
    set arrivals [dict create max {} min {}]
    set worst_delay 0.0
    set worst_slack 1e9
    foreach entry [lsort -dictionary -index 0 $pins] {
        lassign $entry name pin
        if {![regexp {g_sync\\?\[(\d)\\?\]} $name -> bit]} {
            fail "no bit number in $name"
        }
        set vertex [lindex [$pin vertices] 0]
        set figures {}
        foreach analysis {max min} {
            foreach edge {rise fall} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $edge $analysis]
                if {$path eq "NULL"} {
                    fail "no arrival at $name"
                }
                # The tag names the launching clock and edge, and lane clocks rise at time zero.
                if {![regexp "$analysis lane_clk$lane \\^ " [$path tag]]} {
                    fail "$name is not launched by the rising edge of lane_clk$lane"
                }
                dict set figures $analysis $edge [expr {1e12 * [$path arrival]}]
            }
        }
        set late [expr {max([dict get $figures max rise], [dict get $figures max fall])}]
        set early [expr {min([dict get $figures min rise], [dict get $figures min fall])}]
        dict lappend arrivals max $late
        dict lappend arrivals min $early

        # the bounding exception and the register it starts from
        set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
        if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
            fail "$name is not bounded by a max delay"
        }
        set end [lindex $ends 0]
        set delay [expr {1e12 * [$end data_arrival_time]}]
        set slack [expr {1e12 * [$end slack]}]
        set source ""
        foreach step [lrange [[$end path] pins] 1 end] {
            if {[string match */CLK [get_full_name $step]]} {
                set source [get_full_name [$step instance]]
                break
            }
        }
        if {$source eq ""} {
            fail "no source register found for $name"
        }
        set worst_delay [expr {max($worst_delay, $delay)}]
        set worst_slack [expr {min($worst_slack, $slack)}]
        puts [format "%s lane %d bit %d from %s: late %.1f ps, early %.1f ps, source delay %.1f ps, bound slack %.1f ps" \
            $corner $lane $bit $source $late $early $delay $slack]
        if {$results_file ne ""} {
            puts $results_file [join [list $corner $lane $bit $source [get_full_name [$pin instance]] \
                [format %.1f $late] [format %.1f $early] [format %.1f $delay] [format %.1f $slack]] "\t"]
        }
    }
    set late [dict get $arrivals max]
    set early [dict get $arrivals min]
    set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set spread [expr {max($late_spread, $early_spread)}]
    puts [format "%s lane %d: spread %.1f ps late, %.1f ps early, source to first stage %.1f ps, bound slack %.1f ps" \
        $corner $lane $late_spread $early_spread $worst_delay $worst_slack]
    if {$spread > $spread_limit} {
        lappend failures [format "lane %d spread %.1f ps over %.0f" $lane $spread $spread_limit]
    }
    if {$worst_delay > $source_limit} {
        lappend failures [format "lane %d source to first stage %.1f ps over %.0f" $lane $worst_delay $source_limit]
    }
    if {$worst_slack < 0} {
        lappend failures [format "lane %d misses its max delay bound by %.1f ps" $lane [expr {-$worst_slack}]]
    }
}
if {$results_file ne ""} {
    close $results_file
}

# Only extracted parasitics count.
if {$spef eq ""} {
    lappend failures "no extracted parasitics, the figures above are placement estimates"
}
if {[llength $failures]} {
    fail [join $failures ", "]
}
puts "POINTER_TIMING PASS"
