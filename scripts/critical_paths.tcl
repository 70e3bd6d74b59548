# The paths that limit the block in one mode at one corner, for the run records: the worst
# path of one check, and the launch clock path of named clock sinks.
#
#   ODB_FILE, SPEF_FILE, FLOW_HOME   the final layout and its parasitics
#   MODE, CORNER                     func or shift; SS, TT or FF
#   DELAY                            max (setup) or min (hold)
#   SINKS                            optional clock pins whose launch clock path is shown

proc fail {message} {
    puts "CRITICAL_PATHS FAIL: $message"
    exit 1
}

foreach name {ODB_FILE SPEF_FILE FLOW_HOME MODE CORNER DELAY} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set delay $::env(DELAY)
if {$mode ni {func shift} || $corner ni {SS TT FF} || $delay ni {max min}} {
    fail "no report for $mode $corner $delay"
}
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
    read_db $::env(ODB_FILE)
    set ::clock_tree_built 1
    read_spef $::env(SPEF_FILE)
    if {$mode eq "shift"} {
        source flow/shift_case.tcl
    }
    read_sdc constraints/$mode.sdc
    if {$mode eq "shift"} {
        puts "shift case on $::shift_case_pins scan flop SE pins"
    }
} message]} {
    fail "setup: $message"
}

set fields {slew cap fanout input_pin}
puts "== worst $delay path, $mode mode at $corner, [file tail $::env(ODB_FILE)] with [file tail $::env(SPEF_FILE)]"
set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} {
    fail "no $delay path"
}
report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields $fields -digits 1

# Launch clock path of each named sink, from the worst path that the sink's instance launches
if {[info exists ::env(SINKS)]} {
    foreach name $::env(SINKS) {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            fail "no pin $name"
        }
        set instance [get_cells -of_objects $pin]
        puts "== launch clock path of $name ($delay), $mode mode at $corner"
        set ends [find_timing_paths -from $instance -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            fail "no $delay path launched by [get_full_name $instance]"
        }
        report_checks -from $instance -path_delay $delay -group_path_count 1 -format full_clock_expanded \
            -fields $fields -digits 1
    }
}
puts "CRITICAL_PATHS PASS"
