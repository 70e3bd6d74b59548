# West lane ingress, each word timed from its own lane clock

if {$mode eq "func"} {
    set lane_late 1500
} else {
    set lane_late [expr {0.2 * $lane_period}]
}

foreach lane {0 1 2 3} {
    set outside [at_mean_arrival lane_clk$lane]
    set_input_delay {*}$outside -max $lane_late [get_ports "lane_data$lane\[*\]"]
    set_input_delay {*}$outside -min 0 [get_ports "lane_data$lane\[*\]"]
}
