# Shift mode in the project's own OpenSTA sessions (hand-off views, critical paths).
#
# The shift SDC holds scan_en at 1, which also holds the SE pin of every clock gate at 1, and
# OpenSTA then passes no rising edge through the gate: the registers behind the gates, the
# slot pipelines with the ends of scan chains 1 to 7, go untimed. Sign-off times them. With
# ::shift_case_at_scan_flops set, constraints/shift.sdc calls this in place of its case on the
# port, before the port budgets hang on the clock's mean arrival: every scan mux selects SI as
# in shift, the clock gates see their enables free and pass the clock, and the paths from
# scan_en, which shift holds constant and which therefore has no arcs, are cut.
set ::shift_case_at_scan_flops 1
proc shift_case_at_scan_flops {} {
    set pins {}
    foreach pin [get_pins -quiet */SE] {
        if {[string match SDF* [get_property [$pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] < 1000} {
        error "found [llength $pins] SE pins of scan flops"
    }
    set_case_analysis 1 $pins
    set_false_path -from [get_ports scan_en]
    set ::shift_case_pins [llength $pins]
    return [llength $pins]
}
