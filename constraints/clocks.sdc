# Clocks of both modes. In shift the tester drives all five ports at 100 MHz.

# periods
if {$mode eq "func"} {
    set core_period 941.176
    set lane_period 3764.706
} else {
    set core_period 10000.0
    set lane_period 10000.0
}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {$mode eq "func"} {
    set_clock_uncertainty -setup 28 [get_clocks core_clk]
} else {
    set_clock_uncertainty -setup 113 [get_clocks core_clk]
}
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
    set_clock_uncertainty -setup 113 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold 10 [get_clocks lane_clk$lane]
}

# ideal until the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
