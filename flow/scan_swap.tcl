# Scan flop swap. The flow's scan_replace fails on ASAP7, and odb refuses to
# swap masters whose pin lists differ, so each flop is rebuilt under its own
# name as its scan twin with the same D, CLK and QN nets.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Path exceptions hold the old flops and pins, and OpenSTA keeps them as empty
# lists once those are gone, which breaks the SDC written after this step.
# They are taken down before the swap and read again by name after it.
proc unset_exception {command args} {
    set flags {}
    set points {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set arg [lindex $args $i]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $arg]} {
            lappend points $arg [lindex $args [incr i]]
        } elseif {$arg in {-setup -hold}} {
            lappend flags $arg
        }
    }
    if {$command eq "set_max_delay"} {
        set flags -setup
    } elseif {$command eq "set_min_delay"} {
        set flags -hold
    }
    unset_path_exceptions {*}$flags {*}$points
}

set saved [file join $::env(OBJECTS_DIR) scan_swap.sdc]
write_sdc -no_timestamp $saved
set file [open $saved]
set exceptions {}
set command ""
foreach line [split [read $file] \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $command -> name]} {
            lappend exceptions $command
            eval [list unset_exception $name] [string range [string trim $command] [string length $name] end]
        }
        set command ""
    }
}
close $file

# SI waits on one tie cell until the chains are stitched after placement
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie]
set scan_hold [odb::dbNet_create $block scan_hold]
[$scan_tie findITerm $tie_pin] connect $scan_hold

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
            dict incr kept [$master getName]
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $scan_hold
    incr swapped
}

foreach command $exceptions {
    eval $command
}

utl::report "Scan swap: $swapped flops replaced, [llength $exceptions] path exceptions restored"
dict for {master count} $kept {
    utl::warn FLW 811 "Scan swap: $count $master left without scan"
}
