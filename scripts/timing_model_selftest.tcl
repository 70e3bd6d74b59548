# Self-test of the late and early timing models (flow/timing_models.tcl) on a small block
# (tests/cases/timing_models): the pair, read with -max and -min, must give every port the flat
# block's setup and hold slack within 2 ps, and the single model that write_timing_model gives
# must show more hold slack than that, so that the comparison is seen to fail on it.

proc fail {message} {
    puts "TIMING_MODEL_SELFTEST FAIL: $message"
    exit 1
}

set cases [file normalize [file dirname [info script]]/../tests/cases/timing_models]
set flow [file normalize [file dirname [info script]]/../flow]
if {![info exists ::env(WORK)]} {
    fail "WORK is not set"
}
set work $::env(WORK)
set tolerance 2.0
set ports {a b y z}

proc read_cells {corner} {
    set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
    set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE}_LVT_${corner}_nldm_2*.lib*]
    if {[llength $libraries] != 3} {
        fail "found [llength $libraries] libraries for $corner, expected 3"
    }
    foreach library $libraries {
        read_liberty $library
    }
}

proc slacks {} {
    set figures {}
    foreach port [get_ports $::ports] {
        lappend figures [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
    }
    return $figures
}

# driver: one session writes the flat figures and the models, two read models back
if {![info exists ::env(STEP)]} {
    file mkdir $work
    set results {}
    foreach {step models} {write {} pair {late early} single {template template}} {
        set status [catch {exec env STEP=$step MODELS=$models sta -no_init -no_splash -exit [info script] 2>@1} output]
        set line [lsearch -inline -regexp [split $output \n] {^FIGURES }]
        if {$status || $line eq ""} {
            fail "session $step: [lrange [split $output \n] end-5 end]"
        }
        dict set results $step [lrange $line 1 end]
    }
    set flat [dict get $results write]
    foreach step {pair single} {
        set worst -1e9
        foreach {name setup hold} [dict get $results $step] {
            lassign [dict get $flat $name] flat_setup flat_hold
            foreach check {setup hold} model [list $setup $hold] reference [list $flat_setup $flat_hold] {
                set difference [expr {$model - $reference}]
                puts [format "%s %s %s: flat %.2f, models %.2f, %+.2f ps" $step $name $check $reference $model $difference]
                set worst [expr {max($worst, $difference)}]
            }
        }
        dict set worst_of $step $worst
    }
    if {[dict get $worst_of pair] > $tolerance} {
        fail [format "the late and early pair shows %.2f ps more slack than the flat block" [dict get $worst_of pair]]
    }
    if {[dict get $worst_of single] <= $tolerance} {
        fail [format "the single model shows at most %.2f ps more slack, so the comparison did not fail on it" \
            [dict get $worst_of single]]
    }
    puts [format "pair within %+.2f ps, single model %+.2f ps optimistic" [dict get $worst_of pair] [dict get $worst_of single]]
    puts "TIMING_MODEL_SELFTEST PASS"
    exit 0
}

read_cells SS
if {$::env(STEP) eq "write"} {
    read_verilog $cases/block.v
    link_design model_test_block
    source $cases/block.sdc
    set figures [slacks]
    sta::find_timing 1
    foreach register {r1 r2} {
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $register/CLK] vertices] 0] rise $side]
            lappend references [expr {1e12 * [$path arrival]}]
        }
    }
    set file [open $work/references.txt w]
    puts $file $references
    close $file
    write_timing_model -library_name model_test_block $work/template.lib
    source $flow/timing_models.tcl
    if {[catch {timing_models::write_pair $work/template.lib $work model_test_block {} "self-test"} message]} {
        fail "models: $message"
    }
    file copy -force $work/model_test_block_late.lib $work/late.lib
    file copy -force $work/model_test_block_early.lib $work/early.lib
    puts "FIGURES [concat {*}[lmap {name setup hold} $figures {list $name [list $setup $hold]}]]"
    exit 0
}

# read-back in a wrapper, with the budgets moved by the flat block's reference arrivals
lassign $::env(MODELS) late early
read_liberty -max $work/$late.lib
read_liberty -min $work/$early.lib
set file [open $work/wrapper.v w]
puts $file "module wrapper (clk, a, b, y, z); input clk, a, b; output y, z;"
puts $file "  model_test_block u_block (.clk(clk), .a(a), .b(b), .y(y), .z(z)); endmodule"
close $file
read_verilog $work/wrapper.v
link_design wrapper
set file [open $work/references.txt]
lassign [read $file] r1_early r1_late r2_early r2_late
close $file
create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay -clock clk -max [expr {100 + $r1_late}] [get_ports {a b}]
set_input_delay -clock clk -min [expr {0 + $r1_early}] [get_ports {a b}]
set_output_delay -clock clk -max [expr {100 - $r2_late}] [get_ports {y z}]
set_output_delay -clock clk -min [expr {0 - $r2_early}] [get_ports {y z}]
set_load 10 [all_outputs]
puts "FIGURES [slacks]"
