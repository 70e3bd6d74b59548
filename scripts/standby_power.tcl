# Driver pins of the block, or its power for one table of pin activities, at the typical corner

proc fail {message} {
    puts "STANDBY_POWER FAIL: $message"
    exit 1
}

foreach name {ODB_FILE SDC_FILE STEP OUTPUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# typical corner, with the macro's only view
if {[catch {
    set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*]
    if {[llength $libraries] != 10} {
        fail "found [llength $libraries] typical LVT and SLVT libraries, expected 10"
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_db $::env(ODB_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
        read_spef $::env(SPEF_FILE)
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
} message]} {
    fail "setup: $message"
}
set block [ord::get_db_block]

# driver pins
# One line for each input port and each output pin that drives a signal or clock net: kind, name,
# net and cell. Names are as the database keeps them, with brackets escaped.
if {$::env(STEP) eq "pins"} {
    set out [open $::env(OUTPUT) w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] in {SIGNAL CLOCK}} {
            puts $out "port\t[$bterm getName]\t[[$bterm getNet] getName]\t-"
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK" && ![string match CORE* [$master getType]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set kind [expr {[$master isBlock] ? "macro" : "pin"}]
            puts $out "$kind\t[$inst getName]/[[$iterm getMTerm] getName]\t[$net getName]\t[$master getName]"
        }
    }
    close $out
    exit
}

# activities
# Each line gives a port or pin, its transitions per core clock period and its duty. Pins left
# out take what the timer propagates from the annotated ones through the cells' functions.
if {![info exists ::env(ACTIVITY_FILE)] || ![file exists $::env(ACTIVITY_FILE)]} {
    fail "no activity file"
}
set core_clock [get_clocks -quiet core_clk]
if {$core_clock eq ""} {
    fail "the constraints define no core_clk"
}
set annotated 0
set activity_file [open $::env(ACTIVITY_FILE)]
while {[gets $activity_file line] >= 0} {
    lassign [split $line "\t"] kind name activity duty
    if {$kind eq "port"} {
        set objects [get_ports -quiet $name]
        set option -input_ports
    } else {
        set objects [get_pins -quiet $name]
        set option -pins
    }
    if {[llength $objects] != 1} {
        fail "$kind $name is not in the database"
    }
    set_power_activity $option $objects -activity $activity -duty $duty -clock $core_clock
    incr annotated
}
close $activity_file
puts "annotated $annotated ports and pins"

# power
report_power -digits 6 > $::env(OUTPUT)
