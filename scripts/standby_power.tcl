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
if {![info exists ::env(GROUPS_OUTPUT)]} {
    exit
}

# Clock branch of a net: the clock port at its root, or the clock gate it comes through. Clock
# buffers and inverters on the way take the branch of the net they drive.
set branches [dict create]
set tree_cells [dict create]
proc branch {net} {
    global branches tree_cells
    set name [$net getName]
    if {[dict exists $branches $name]} {
        return [dict get $branches $name]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set branches $name [$bterm getName]
            return [$bterm getName]
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        fail "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
        set found [expr {[string match u_chan_gate_* [$inst getName]] ? "channel gate" : "write gate"}]
        if {![string match u_chan_gate_* [$inst getName]] && ![string match u_write_gate_* [$inst getName]]} {
            fail "clock gate [$inst getName] is neither a channel nor a write gate"
        }
    } elseif {[regexp {^(BUF|INV|CLKBUF|HB)} $cell]} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            fail "clock cell [$inst getName] has no input"
        }
        set found [branch $input]
        dict set tree_cells [$inst getName] $found
    } else {
        fail "clock net $name is driven by [$inst getName] ($cell)"
    }
    dict set branches $name $found
    return $found
}

# Group of every standard cell: its clock tree branch, the branch that clocks a register, or logic
set groups [dict create]
set register_cell {^(SDF|DFF|ASYNC_DFF|DHL|DLL)}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
        continue
    }
    set cell [$master getName]
    if {[string match ICG* $cell]} {
        dict set groups [$inst getName] "tree core_clk"
    } elseif {[regexp $register_cell $cell]} {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            fail "register [$inst getName] has no clock net"
        }
        dict set groups [$inst getName] "registers [branch [$clock getNet]]"
    }
}
dict for {name found} $tree_cells {
    dict set groups $name "tree $found"
}

# power by group, with the four lane clocks as one domain. GROUP_MAP_OUTPUT, if set, receives
# the group of every instance, by the timer's name.
set scene [sta::cmd_scene]
set sums [dict create]
set group_map ""
if {[info exists ::env(GROUP_MAP_OUTPUT)]} {
    set group_map [open $::env(GROUP_MAP_OUTPUT) w]
}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set odb_inst [sta::sta_to_db_inst $inst]
    if {$odb_inst eq "NULL" || $odb_inst eq ""} {
        fail "no database instance for $name"
    }
    set master [$odb_inst getMaster]
    if {[$master isBlock]} {
        set group "macros"
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || ![string match CORE* [$master getType]]} {
        set group "fill and taps"
    } elseif {[dict exists $groups [$odb_inst getName]]} {
        set group [dict get $groups [$odb_inst getName]]
    } else {
        set group "logic"
    }
    regsub {lane_clk\d} $group lane_clk group
    if {$group_map ne ""} {
        puts $group_map "$name\t$group"
    }
    set figures [sta::instance_power $inst $scene]
    if {[llength $figures] != 4} {
        fail "no power for $name"
    }
    set previous [expr {[dict exists $sums $group] ? [dict get $sums $group] : {0 0 0 0 0}}]
    set updated [list [expr {[lindex $previous 0] + 1}]]
    foreach sum [lrange $previous 1 end] figure $figures {
        lappend updated [expr {$sum + $figure}]
    }
    dict set sums $group $updated
}
if {$group_map ne ""} {
    close $group_map
}
set out [open $::env(GROUPS_OUTPUT) w]
dict for {group figures} $sums {
    puts $out [join [list $group {*}$figures] "\t"]
}
close $out
