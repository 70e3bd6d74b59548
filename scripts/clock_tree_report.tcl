# Clock insertion delay and skew of every domain at the slow and fast corners

proc fail {message} {
    puts "CLOCK_TREE FAIL: $message"
    exit 1
}

# ODB_FILE names the database, else the flow's latest from the clock tree on is taken.
set results build/flow/results/asap7/gayal_dpc/base
if {[info exists ::env(ODB_FILE)]} {
    set odb $::env(ODB_FILE)
} else {
    set odb ""
    foreach stage {6_final 5_route 5_1_grt 4_cts} {
        if {[file exists $results/$stage.odb]} {
            set odb $results/$stage.odb
            break
        }
    }
}
if {$odb eq "" || ![file exists $odb]} {
    fail "no database from the clock tree on (ODB_FILE or $results/4_cts.odb)"
}

# One session for each corner. With both corners loaded in one session, the fast corner
# takes the slow clock delays, so the script runs itself once per corner.
if {![info exists ::env(CLOCK_CORNER)]} {
    set ::env(ODB_FILE) $odb
    set failures {}
    foreach corner {SS FF} {
        set ::env(CLOCK_CORNER) $corner
        set status [catch {exec timeout 3600 openroad -no_init -no_splash -exit [info script] 2>@1} output]
        set verdict ""
        foreach line [split $output \n] {
            if {[regexp {^\[(INFO|WARNING)|^child process exited} $line]} {
                continue
            }
            if {[regexp {^CLOCK_TREE } $line]} {
                set verdict $line
                continue
            }
            puts $line
        }
        if {$status || $verdict ne "CLOCK_TREE PASS"} {
            regsub {^CLOCK_TREE (FAIL: )?} $verdict {} reason
            if {$reason eq ""} {
                set reason "session ended without a verdict"
            }
            lappend failures "$corner: $reason"
        }
    }
    if {[llength $failures]} {
        fail [join $failures "; "]
    }
    puts "CLOCK_TREE PASS"
    exit 0
}

# One corner. SDC_FILE and SPEF_FILE may replace the constraints and the placement estimate.
set corner $::env(CLOCK_CORNER)
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] != 10} {
    fail "found [llength $libraries] LVT and SLVT libraries for corner $corner, expected 10"
}
if {![file exists $sdc]} {
    fail "no constraints at $sdc"
}

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $sdc
    if {[info exists ::env(SPEF_FILE)]} {
        read_spef $::env(SPEF_FILE)
        set parasitics "from $::env(SPEF_FILE)"
    } else {
        source $platform/setRC.tcl
        # Clock wires on M5, as the tree is built. The platform's 51 ohm/um put
        # the routed tree's insertion 52 ps late at SS, and M5 within 1 ps.
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "estimated from placement, clock wires on M5"
    }
} message]} {
    fail "setup: $message"
}
puts "$corner: [file tail $odb], parasitics $parasitics"

# sinks: register clock pins and both clock pins of every table macro
set sinks [all_registers -clock_pins]
set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $macros] != 24} {
    fail "found [llength $macros] table macros, expected 24"
}
foreach macro $macros {
    foreach name {rclk wclk} {
        lappend sinks [get_pins [get_full_name $macro]/$name]
    }
}

# Latest arrival of the active edge at each sink, counted from the clock edge at its port.
# The macros' read clock pins are registers too, so each pin is taken once.
sta::find_timing 1
set domains [dict create]
set seen [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^(SDFH|DFFH|fakeregfile)} $cell]} {
        set edge rise
    } elseif {[regexp {^(SDFL|DFFL)} $cell]} {
        set edge fall
    } else {
        fail "no active edge known for $name ($cell)"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
        fail "no clock reaches $name"
    }
    set source [$path start_path]
    set port [get_full_name [$source pin]]
    if {![llength [get_clocks -quiet $port]]} {
        fail "$name is reached from $port, which is not a clock port"
    }
    set latency [expr {1e12 * ([$path arrival] - [$source arrival])}]
    dict lappend domains $port [list $latency $name [string match fakeregfile* $cell]]
}

# figures and limits
set insertion_limit 350.0
set skew_limit 80.0
set failures {}
foreach port [lsort [dict keys $domains]] {
    set arrivals [lsort -real -index 0 [dict get $domains $port]]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "%s %s: %d sinks, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
        $corner $port [llength $arrivals] $latest $latest_pin $earliest $earliest_pin $skew]
    set macro_arrivals [lsearch -all -inline -index 2 $arrivals 1]
    if {[llength $macro_arrivals]} {
        set flop_arrivals [lsearch -all -inline -index 2 $arrivals 0]
        puts [format "%s %s: %d macro clock pins from %.1f to %.1f ps, %d flops from %.1f to %.1f ps" \
            $corner $port [llength $macro_arrivals] [lindex $macro_arrivals 0 0] [lindex $macro_arrivals end 0] \
            [llength $flop_arrivals] [lindex $flop_arrivals 0 0] [lindex $flop_arrivals end 0]]
    }
    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps over %.0f" $port $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %.0f" $port $skew $skew_limit]
    }
}
if {[dict size $domains] != 5} {
    lappend failures "found [dict size $domains] clock domains at the sinks, expected 5"
}
if {[llength $failures]} {
    fail [join $failures ", "]
}
puts "CLOCK_TREE PASS"
