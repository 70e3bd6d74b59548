# Hand-off views of the routed block, one kind and one corner a session

proc fail {message} {
    puts "VIEWS FAIL: $message"
    exit 1
}

foreach name {VIEW ODB_FILE VIEWS_DIR CONSTRAINTS FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set view $::env(VIEW)
set out $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    fail "no views for mode $mode at corner $corner"
}

# Put the generator's name at the top of a written view
proc label {path text} {
    set file [open $path]
    set content [read $file]
    close $file
    set file [open $path w]
    puts -nonewline $file "$text$content"
    close $file
}

# libraries and layout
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
} message]} {
    fail "setup: $message"
}
set block [ord::get_db_block]

# abstract
# The clock ports come out of synthesis as signals, and are marked as clocks for the chip's router.
if {$view eq "abstract"} {
    foreach name {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "no port $name"
        }
        $bterm setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers $out/gayal_dpc.lef
    label $out/gayal_dpc.lef "# Abstract of gayal_dpc from the routed layout, written by flow/views.tcl (make views)\n"
    puts "VIEWS PASS: $out/gayal_dpc.lef"
    exit
}

# Constraints. The parasitics come first, so that each port budget hangs on the register
# nearest the routed clock tree's mean arrival.
if {![info exists ::env(SPEF_FILE)] || ![file exists $::env(SPEF_FILE)]} {
    fail "no extracted parasitics (SPEF_FILE)"
}
set ::clock_tree_built 1
if {$view eq "sdc"} {
    if {[catch {
        read_spef $::env(SPEF_FILE)
        source $::env(CONSTRAINTS)/$mode.sdc
        write_sdc -no_timestamp $out/gayal_dpc_$mode.sdc
    } message]} {
        fail "constraints: $message"
    }
    label $out/gayal_dpc_$mode.sdc "# Constraints of gayal_dpc in $mode mode, written by flow/views.tcl (make views)\n"
    puts "VIEWS PASS: $out/gayal_dpc_$mode.sdc"
    exit
}
if {$view ne "liberty"} {
    fail "unknown view $view"
}

# Timing models. write_timing_model would count the ports' driving cell into every arc, the
# clock ports' included, so the constraints are read without it.
rename set_driving_cell {}
proc set_driving_cell {args} {}
if {[catch {
    read_spef $::env(SPEF_FILE)
    if {$mode eq "shift"} {
        source [file dirname [file normalize [info script]]]/shift_case.tcl
    }
    source $::env(CONSTRAINTS)/$mode.sdc
    if {$mode eq "shift"} {
        puts "VIEWS: shift case on $::shift_case_pins scan flop SE pins"
    }
} message]} {
    fail "constraints: $message"
}
set library gayal_dpc_${mode}_$corner
set template $out/check/template_$library.lib
write_timing_model -library_name $library $template

# Flat figures for the models' read-back: the clock arrival at the register each port budget
# hangs on, and the worst slack at every port. They come before the models, which change
# the constraints.
set figures [open $out/check/flat_${mode}_$corner.tsv w]
puts $figures "# flat gayal_dpc in $mode mode at $corner, [file tail $::env(ODB_FILE)] with its SPEF"
sta::find_timing 1
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set arrival {}
    foreach analysis {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $analysis]
        if {$path eq "NULL" || ![regexp " $clock \\^ " [$path tag]]} {
            fail "no $analysis arrival of $clock at [get_full_name $::clock_arrival::chosen($key)]"
        }
        lappend arrival [format %.2f [expr {1e12 * [$path arrival]}]]
    }
    puts $figures [join [list reference $clock [get_full_name $::clock_arrival::chosen($key)] {*}$arrival] "\t"]
    puts $figures [join [list mean $clock [format %.2f [mean_clock_arrival $clock]]] "\t"]
}
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} {
        continue
    }
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        lappend slacks [expr {$slack eq "INF" || abs($slack) > 1e6 ? "-" : [format %.2f $slack]}]
    }
    puts $figures [join [list port $name [get_property $port direction] {*}$slacks] "\t"]
}
close $figures

# The late and early models. The resets keep write_timing_model's arcs: the block bounds them
# inside without clock latency, and the chip times them as asynchronous.
source [file dirname [file normalize [info script]]]/timing_models.tcl
set comment "Timing model of gayal_dpc in $mode mode at $corner, written by flow/views.tcl (make views) from the routed layout with its SPEF"
if {[catch {
    set written [timing_models::write_pair $template $out $library {rst_core_n lane_rst_n*} $comment]
} message]} {
    fail "models: $message"
}
foreach {path arcs} $written {
    puts "VIEWS: $path with $arcs tables written from the timer"
}
puts "VIEWS PASS: [join [dict keys $written] {, }]"
