# GAYAL-DPC functional mode (ps, fF)
set mode func

# ORFS reads a copy of this file from its results folder, so it names the folder
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/clocks.sdc]} {
    set constraints $::env(CONSTRAINTS_DIR)
}

source $constraints/clocks.sdc
source $constraints/environment.sdc

source /opt/signoff/sdc.tcl
source $constraints/lanes.sdc
source $constraints/dac.sdc
source $constraints/control.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
