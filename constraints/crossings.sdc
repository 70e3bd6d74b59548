# Crossings into core_clk and the asynchronous resets. Each is bounded by the
# specification's 850 ps from source to first synchronizer stage, measured
# without clock latency, and has no hold check.

# Stop on a pattern that finds nothing, so that a renamed register can't
# drop an exception without notice
proc matching {kind pattern} {
    set found [get_$kind $pattern]
    if {![llength $found]} {
        error "crossings: '$pattern' matches no $kind"
    }
    return $found
}

set crossing_bound 850

foreach lane {0 1 2 3} {
    set first [matching pins u_lane_buffer_$lane.g_sync*.u_sync.first_stage*/D]
    # The Gray write pointer changes one bit a word and is resynchronized on
    # core_clk. Synthesis merges its top bit with the top bit of the binary
    # count, so the bound starts from the lane clock rather than named flops.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane_clk$lane] -to $first
    set_false_path -hold -from [get_clocks lane_clk$lane] -to $first

    set words [matching cells u_lane_buffer_$lane.words*]
    # Buffer words are read only once the synchronized pointer shows them written
    set_max_delay $crossing_bound -ignore_clock_latency -from $words -to [get_clocks core_clk]
    set_false_path -hold -from $words -to [get_clocks core_clk]

    # The lane side's applied reset is resynchronized on core_clk
    set applied [matching pins g_lane_applied*$lane*.u_sync.first_stage*/D]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane_clk$lane] -to $applied
    set_false_path -hold -from [get_clocks lane_clk$lane] -to $applied

    # The lane reset is asynchronous and reaches only the two synchronizers of
    # its lane, on lane_clk and on core_clk. Its input delay only names a
    # clock, so that the port counts as constrained.
    set_input_delay 0 -clock lane_clk$lane [get_ports lane_rst_n$lane]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports lane_rst_n$lane]
    set_false_path -hold -from [get_ports lane_rst_n$lane]
}

# The core reset is asynchronous and reaches only its synchronizer
set_input_delay 0 -clock core_clk [get_ports rst_core_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
