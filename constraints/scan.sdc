# Scan access, budgeted at a fifth of the period of the clock it is timed on

set outside [at_mean_arrival core_clk]
set scan_late [expr {0.2 * $core_period}]
set_input_delay {*}$outside -max $scan_late [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Functional timing hangs every scan port on core_clk. In shift each chain's
# ports follow the chain's own clock: chains 0 to 7 on core_clk, 8 to 11 on
# lane_clk0 to lane_clk3.
for {set chain 0} {$chain < 12} {incr chain} {
    if {$mode eq "shift" && $chain >= 8} {
        set outside [at_mean_arrival lane_clk[expr {$chain - 8}]]
        set scan_late [expr {0.2 * $lane_period}]
    }
    set_input_delay {*}$outside -max $scan_late [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_late [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
