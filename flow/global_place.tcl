# After global placement: stitch the chains, join the new cells to the
# supplies, then stop on what must not go further
set flow [file dirname [file normalize [info script]]]
source $flow/scan_stitch.tcl
global_connect
source $flow/checks.tcl
