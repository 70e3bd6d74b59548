# Scan access, budgeted at a fifth of the period of the clock it is timed on

set outside [at_mean_arrival core_clk]
set scan_late [expr {0.2 * $core_period}]
set_input_delay {*}$outside -max $scan_late [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Each chain's ports follow the chain's own clock in both modes, so that the
# flow repairs the lane chains' ports in functional mode as well. Chains 0 to
# 7 shift on core_clk, 8 to 11 on lane_clk0 to lane_clk3.
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} chains {{0 1 2 3 4 5 6 7} 8 9 10 11} {
    set outside [at_mean_arrival $clock]
    if {$clock eq "core_clk"} {
        set scan_late [expr {0.2 * $core_period}]
    } else {
        set scan_late [expr {0.2 * $lane_period}]
    }
    set inputs [get_ports [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]
    set outputs [get_ports [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]
    set_input_delay {*}$outside -max $scan_late $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $scan_late $outputs
    set_output_delay {*}$outside -min 0 $outputs
}
