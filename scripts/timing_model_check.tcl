# Read one pair of timing models back against a wrapper, as the chip reads them (setup from the
# late model, hold from the early one), and compare its port slacks with the flat block's. A port
# where the models show more slack than the flat block, by more than the tolerance, fails.

proc fail {message} {
    puts "TIMING_MODEL FAIL: $message"
    exit 1
}

foreach name {MODEL_LATE MODEL_EARLY NETLIST FLAT_FIGURES CONSTRAINTS MODE CORNER OUTPUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name {MODEL_LATE MODEL_EARLY NETLIST FLAT_FIGURES} {
    if {![file exists $::env($name)]} {
        fail "no file $::env($name)"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
# ps of optimism allowed at any port, in either check
set tolerance 2.0

# flat figures
set references {}
set flat {}
set file [open $::env(FLAT_FIGURES)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        reference {
            lassign $fields kind clock pin early late
            dict set references $clock [list $early $late]
        }
        mean {}
        port {
            lassign $fields kind name direction setup hold
            if {$direction in {input output}} {
                dict set flat $name [list $direction $setup $hold]
            }
        }
        default {
            close $file
            fail "unparsed line in $::env(FLAT_FIGURES): $line"
        }
    }
}
close $file
if {[dict size $references] != 5 || [dict size $flat] < 300} {
    fail "$::env(FLAT_FIGURES) holds [dict size $references] clocks and [dict size $flat] ports"
}
# Every port that carries data in the mode must be timed in the flat block, so that a port that
# the timer leaves untimed on both sides can't pass unseen: in shift the scan ports, in func the
# data and control ports. The resets are bounded inside, and scan_en is held in shift.
set untimed {}
dict for {name figures} $flat {
    lassign $figures direction setup hold
    set carries [expr {$mode eq "shift" ? [string match scan_* $name] && $name ne "scan_en"
                       : ![string match scan_* $name] || $name eq "scan_en"}]
    if {$carries && ![string match *rst* $name] && ($setup eq "-" || $hold eq "-")} {
        lappend untimed $name
    }
}
if {[llength $untimed]} {
    fail "[llength $untimed] ports are untimed in the flat block in $mode mode: [lrange $untimed 0 9]"
}

# Wrapper with the block's ports, from the header of the final netlist
set declarations {}
set ports {}
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend ports $name
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $file
if {[llength $ports] < 20} {
    fail "found [llength $ports] ports in $::env(NETLIST)"
}
set wrapper [file rootname $::env(OUTPUT)].v
set file [open $wrapper w]
puts $file "module gayal_dpc_wrapper ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  gayal_dpc u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $file "endmodule"
close $file

# Clocks of each port group's arcs in the late model
set file [open $::env(MODEL_LATE)]
set text [read $file]
close $file
set related [dict create]
foreach chunk [lrange [split [string map {"pin(" "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {^"?([^")]+)} $chunk -> name]} {
        fail "unparsed pin in $::env(MODEL_LATE)"
    }
    regsub {\[\d+\]$} $name {} group
    foreach {arc clock kind} [regexp -all -inline {related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*([a-z_]+)} $chunk] {
        dict set related $group "$clock $kind" 1
    }
}
foreach group [lsort [dict keys $related]] {
    puts "$mode $corner arcs $group: [join [lsort [dict keys [dict get $related $group]]] {, }]"
}

if {[catch {
    read_liberty -max $::env(MODEL_LATE)
    read_liberty -min $::env(MODEL_EARLY)
    read_verilog $wrapper
    link_design gayal_dpc_wrapper
} message]} {
    fail "link: $message"
}

# The block's own port constraints. The model carries the clock insertion, so every budget that
# the flat block hangs on a register's clock arrival is moved by that arrival, late for setup and
# early for hold, as the timer takes a reference pin.
proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin $clock]
}
proc shifted {command args} {
    set index [lsearch $args -reference_pin]
    if {$index < 0} {
        return [::$command {*}$args]
    }
    set clock [lindex $args [expr {$index + 1}]]
    set args [lreplace $args $index [expr {$index + 1}]]
    lassign [dict get $::references $clock] early late
    set side [expr {"-max" in $args ? "max" : "min"}]
    set delay [lindex $args end-1]
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$command eq "sta_set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    return [::$command {*}[lreplace $args end-1 end-1 $delay]]
}
rename set_input_delay sta_set_input_delay
rename set_output_delay sta_set_output_delay
proc set_input_delay {args} {
    shifted sta_set_input_delay {*}$args
}
proc set_output_delay {args} {
    shifted sta_set_output_delay {*}$args
}

if {[catch {
    set constraints $::env(CONSTRAINTS)
    source $constraints/clocks.sdc
    set_propagated_clock [all_clocks]
    set_load 10 [all_outputs]
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    }
    source $constraints/lanes.sdc
    source $constraints/dac.sdc
    source $constraints/control.sdc
    source $constraints/scan.sdc
    sta_set_input_delay 0 -clock core_clk [get_ports rst_core_n]
    foreach lane {0 1 2 3} {
        sta_set_input_delay 0 -clock lane_clk$lane [get_ports lane_rst_n$lane]
    }
} message]} {
    fail "constraints: $message"
}

# comparison, port by port
# The differences are recorded by port group. A port that only one side times fails, and so
# does a port where the models show more slack than the flat block by more than the tolerance.
set out [open $::env(OUTPUT).part w]
puts $out "# models [file tail $::env(MODEL_LATE)] (-max) and [file tail $::env(MODEL_EARLY)] (-min) against the flat block, $mode mode at $corner"
puts $out [join {port direction flat_setup model_setup flat_hold model_hold} "\t"]
set groups [dict create]
set compared 0
set optimistic {}
dict for {name figures} $flat {
    lassign $figures direction flat_setup flat_hold
    # The resets are bounded inside without clock latency, which a model can't carry. The scan
    # ports carry data only in shift, and there scan_en is held high.
    if {[string match *rst* $name] || ($mode eq "func" && [string match scan_* $name])
        || ($mode eq "shift" && $name eq "scan_en")} {
        continue
    }
    set port [get_ports $name]
    set model_setup [get_property $port slack_max]
    set model_hold [get_property $port slack_min]
    puts $out [join [list $name $direction $flat_setup $model_setup $flat_hold $model_hold] "\t"]
    regsub {\[\d+\]$} $name {} group
    foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
        set untimed [expr {$model_slack eq "INF" || abs($model_slack) > 1e6}]
        if {$flat_slack eq "-" && $untimed} {
            continue
        }
        if {$flat_slack eq "-" || $untimed} {
            close $out
            fail "$check at $name is timed in only one of the flat block and the model ($flat_slack, $model_slack)"
        }
        set difference [expr {$model_slack - $flat_slack}]
        if {$difference > $tolerance} {
            lappend optimistic [format "%s %s %+.1f ps" $name $check $difference]
        }
        set key [list $group $check]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] least most flat_worst model_worst
            dict set groups $key [list [expr {min($least, $difference)}] [expr {max($most, $difference)}] \
                [expr {min($flat_worst, $flat_slack)}] [expr {min($model_worst, $model_slack)}]]
        } else {
            dict set groups $key [list $difference $difference $flat_slack $model_slack]
        }
        incr compared
    }
}
if {$compared == 0} {
    close $out
    fail "no port slack was compared"
}
puts $out "# group\tcheck\tflat_worst\tmodel_worst\tleast_difference\tlargest_difference"
puts "$mode $corner group check flat_worst model_worst least_difference largest_difference (model less flat, ps)"
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] least most flat_worst model_worst
    set line [format "%s\t%s\t%.1f\t%.1f\t%+.1f\t%+.1f" {*}$key $flat_worst $model_worst $least $most]
    puts $out "# $line"
    puts "$mode $corner $line"
}
close $out
puts "$mode $corner: $compared port slacks compared, [llength $optimistic] more than $tolerance ps optimistic"
if {[llength $optimistic]} {
    foreach item [lrange $optimistic 0 19] {
        puts "  optimistic: $item"
    }
    fail "the models show more slack than the flat block at [llength $optimistic] port checks"
}
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "TIMING_MODEL PASS"
