# Before the final report: resistance of the top straps, and the extracted
# parasitics in every corner

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The report reads its SPEF with one read_spef, which left the fast corner's
# hold a few ps off sign-off's. Each call now reads the file into every
# corner by name.
if {[info commands ::read_spef_into_corner] eq ""} {
    rename ::read_spef ::read_spef_into_corner
    proc ::read_spef {args} {
        foreach corner [sta::scenes] {
            ::read_spef_into_corner -corner $corner {*}$args
        }
    }
}
