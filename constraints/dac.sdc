# East DAC port on core_clk

if {$mode eq "func"} {
    set dac_late 425
} else {
    set dac_late [expr {0.2 * $core_period}]
}

set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max $dac_late [get_ports {dac_code[*] dac_frame}]
set_output_delay {*}$outside -min 0 [get_ports {dac_code[*] dac_frame}]
