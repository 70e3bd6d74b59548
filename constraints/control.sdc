# South control and status on core_clk. The chip controller is far away.

if {$mode eq "func"} {
    set control_late 520
} else {
    set control_late [expr {0.2 * $core_period}]
}

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $control_late [get_ports mute]
set_input_delay {*}$outside -min 0 [get_ports mute]
set_output_delay {*}$outside -max $control_late [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]
