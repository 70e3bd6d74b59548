# Outlines of the placed design for the layout picture: macros, then register
# groups by module, then the rest of the cells

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set out [open build/flow/layout_boxes.txt w]

puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
        set group macro
    } elseif {![string match SDF* $master]} {
        set group cell
    } elseif {[regexp {^u_slot_(\d+)\.} $name -> slot]} {
        set group pair[expr {$slot < 12 ? $slot / 3 : (23 - $slot) / 3}]
    } elseif {[string match u_lane_buffer_* $name]} {
        set group lanes
    } elseif {[string match u_dac_out.* $name]} {
        set group dac
    } else {
        set group control
    }
    set box [$inst getBBox]
    puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
