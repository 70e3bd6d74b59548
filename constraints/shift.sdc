# GAYAL-DPC scan shift mode (ps, fF)
set mode shift

# ORFS reads a copy of this file from its results folder, so it names the folder
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/clocks.sdc]} {
    set constraints $::env(CONSTRAINTS_DIR)
}

source $constraints/clocks.sdc
source $constraints/environment.sdc

# Shift holds the enable high, which also opens every clock gate through SE.
# OpenSTA then passes no edge through the gates. The project's own sessions
# that time shift through them set ::shift_case_at_scan_flops and source
# flow/shift_case.tcl first, and the case goes on the scan flops' SE pins
# instead; sign-off and the flow take it at the port.
if {[info exists ::shift_case_at_scan_flops] && $::shift_case_at_scan_flops} {
    shift_case_at_scan_flops
} else {
    set_case_analysis 1 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
source $constraints/lanes.sdc
source $constraints/dac.sdc
source $constraints/control.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
