# Pins by edge, following the data flow from the west lanes to the east DAC port

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Pins sit on the M4 tracks of the side edges and the M5 tracks of the south
# edge (both 48 nm from the die origin, offset 12 nm)
proc on_track {value} {
    return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

proc side_pins {names x bottom top} {
    set pitch [expr {($top - $bottom) / [llength $names]}]
    set y [expr {$bottom + $pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x [on_track $y]] \
            -pin_size {0.192 0.024} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# West: lanes 0 to 3 from south to north, each clock in the middle of its word
set lane_height [expr {($core_top - $core_bottom) / 4}]
foreach lane {0 1 2 3} {
    set names {}
    for {set bit 0} {$bit < 50} {incr bit} {
        if {$bit == 25} {
            lappend names lane_clk$lane
        }
        lappend names "lane_data$lane\[$bit\]"
    }
    set bottom [expr {$core_bottom + $lane * $lane_height}]
    side_pins $names $die_left $bottom [expr {$bottom + $lane_height}]
}

# East: the codes in slot order with slot 0 southmost, then the frame strobe
set names {}
for {set bit 0} {$bit < 192} {incr bit} {
    lappend names "dac_code\[$bit\]"
}
lappend names dac_frame
side_pins $names $die_right $core_bottom $core_top

# South: resets and lane chains under the west strip, status next, core_clk at
# the centre, then the core chains spread under the columns they will serve
set core_width [expr {$core_right - $core_left}]
set south {}
foreach lane {0 1 2 3} {
    lappend south lane_rst_n$lane [expr {$core_left + 1.0 + 1.2 * $lane}]
}
for {set chain 8} {$chain < 12} {incr chain} {
    set x [expr {$core_left + 6.0 + 1.2 * ($chain - 8)}]
    lappend south "scan_in\[$chain\]" $x "scan_out\[$chain\]" [expr {$x + 0.6}]
}
lappend south rst_core_n [expr {$core_left + 11.4}]
set x [expr {$core_left + 12.6}]
foreach name {mute stat_locked stat_muted {stat_lane_fault[0]} {stat_lane_fault[1]}
              {stat_lane_fault[2]} {stat_lane_fault[3]} stat_crc_err stat_parity_err} {
    lappend south $name $x
    set x [expr {$x + 0.6}]
}
lappend south core_clk [expr {$core_left + $core_width / 2}]
lappend south scan_en [expr {$core_left + $core_width / 2 + 1.2}]
for {set chain 0} {$chain < 8} {incr chain} {
    set x [expr {$core_left + $core_width * ($chain + 0.5) / 8}]
    lappend south "scan_in\[$chain\]" $x "scan_out\[$chain\]" [expr {$x + 0.6}]
}
foreach {name x} $south {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $die_bottom] \
        -pin_size {0.024 0.192} -force_to_die_boundary
}
