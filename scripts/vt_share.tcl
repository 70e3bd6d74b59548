# SLVT share of the standard cells and core utilization

proc fail {message} {
    puts "VT_SHARE FAIL: $message"
    exit 1
}

if {[catch {
    # The database comes from -db, else from ODB_FILE, else from the flow's placed result.
    if {[ord::get_db_block] eq "NULL"} {
        if {[info exists ::env(ODB_FILE)]} {
            set odb $::env(ODB_FILE)
        } else {
            set odb build/flow/results/asap7/gayal_dpc/base/3_place.odb
        }
        if {![file exists $odb]} {
            fail "no database at $odb"
        }
        read_db $odb
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$core_area <= 0} {
        fail "the core area is empty"
    }

    # Fill, tap and decap cells are left out of the share, and fill out of the utilization.
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    set excluded 0
    set macros 0
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            incr macros
            set used [expr {$used + $area}]
            continue
        }
        if {![string match CORE* $type]} {
            fail "$name ([$inst getName]) is neither a standard cell nor a macro"
        }
        if {[regexp {^FILLER} $name] || $type eq "CORE_SPACER"} {
            incr excluded
            continue
        }
        set used [expr {$used + $area}]
        if {[regexp {^(TAPCELL|DECAP)} $name] || $type in {CORE_WELLTAP CORE_ANTENNACELL}} {
            incr excluded
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            fail "no threshold voltage in the cell name $name"
        }
        dict incr counts $vt
        incr cells
    }
    if {$cells == 0} {
        fail "no standard cells in the database"
    }

    # figures
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    set utilization [expr {100.0 * $used / $core_area}]
    puts [format "standard cells %d (RVT %d, LVT %d, SLVT %d), with %d fill, tap and decap cells left out" \
        $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $excluded]
    puts [format "SLVT share %.1f%% of the standard cells" $share]
    puts [format "core utilization %.1f%% (standard cells and %d macros over the core area)" $utilization $macros]
} message]} {
    fail $message
}

# limit
set limit 25.0
if {$share > $limit} {
    fail [format "SLVT share %.1f%% is over %.0f%%" $share $limit]
}
puts "VT_SHARE PASS"
