# Setup and hold slack of a placed database at SS in functional mode, by clock and by pipeline stage
#
# Usage: ODB=DESIGN.odb openroad -no_init -exit scripts/stage_slack.tcl
# Clocks are ideal before the tree is built. PATHS=N adds the N worst paths in full.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# slow corner views of the two Vt flavours in use, and the macro's only view
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ODB)
set ::env(CONSTRAINTS_DIR) [file normalize constraints]
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Pipeline edge of an endpoint, from the register names that synthesis keeps.
# The tap sum registers take the names of the final adder's operands.
proc stage_of {pin} {
    set name [get_full_name $pin]
    foreach {pattern stage} {
        {/SE$}                                  scan_en
        {u_lane_align\..*gear}                  E1
        {u_slot_\d+\.index}                     E2
        {u_table\.u_macro/(raddr|ren)}          E3
        {u_table\.u_macro/}                     write
        {u_slot_\d+\.(entry|symbol_entry)}      E4
        {u_slot_\d+\.(sample|parity_error)}     E5
        {u_slot_\d+\.(product|tap.*held)}       E6
        {u_slot_\d+\.(tap_sum|addend|augend)}   E7
        {u_slot_\d+\.code}                      E8
        {u_dac_out\.(dac_code|dac_frame)}       E9
        {^u_lane_buffer}                        lanes
    } {
        if {[regexp $pattern $name]} {
            return $stage
        }
    }
    return other
}

# by clock, and the crossings bounded by set_max_delay
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    foreach {delay label} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
        if {[llength $paths]} {
            puts [format "%-10s %-5s worst slack %8.1f ps" $clock $label [get_property [lindex $paths 0] slack]]
        }
    }
}
set paths [find_timing_paths -path_delay max -path_group {path delay} -group_path_count 1]
if {[llength $paths]} {
    puts [format "%-10s %-5s worst slack %8.1f ps" crossings setup [get_property [lindex $paths 0] slack]]
}
report_tns -digits 1

# by stage, over every endpoint within 400 ps of failing
set worst {}
set failing {}
set total {}
set example {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 400] {
    set stage [stage_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
        dict set worst $stage $slack
        dict set example $stage "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    if {$slack < 0} {
        dict incr failing $stage
        dict set total $stage [expr {[dict exists $total $stage] ? [dict get $total $stage] + $slack : $slack}]
    }
}
puts "stage  worst slack  failing  total negative  worst path"
foreach stage [lsort [dict keys $worst]] {
    puts [format "%-6s %8.1f ps  %7d  %11.1f ps  %s" $stage [dict get $worst $stage] \
        [expr {[dict exists $failing $stage] ? [dict get $failing $stage] : 0}] \
        [expr {[dict exists $total $stage] ? [dict get $total $stage] : 0.0}] [dict get $example $stage]]
}

if {[info exists ::env(PATHS)]} {
    report_checks -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
}
