# Hand-off views of the routed block, one a session. VIEW=abstract writes the
# LEF, VIEW=func or shift that mode's constraints, and VIEW=SS, TT or FF that
# corner's Liberty.

set view $::env(VIEW)
set out $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
set corner [expr {$view in {SS TT FF} ? $view : "SS"}]
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] != 10} {
    error "found [llength $libraries] LVT and SLVT libraries for corner $corner, expected 10"
}
foreach library $libraries {
    read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ODB_FILE)

# abstract and constraints
set ::clock_tree_built 1
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/gayal_dpc.lef
    exit
}
if {$view in {func shift}} {
    source constraints/$view.sdc
    write_sdc -no_timestamp $out/gayal_dpc_$view.sdc
    exit
}

# The timing model would count the ports' driving cell into every arc, so
# the constraints are read without it
rename set_driving_cell {}
proc set_driving_cell {args} {}
source constraints/func.sdc
read_spef $::env(SPEF_FILE)

# The model carries the block's own insertion, from a clock edge at the port
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gayal_dpc_$corner $out/gayal_dpc_$corner.lib
