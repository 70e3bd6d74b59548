# Late and early timing models of one mode at one corner, from the timer's own
# analysis of the flat block. Sourced by flow/views.tcl.
#
# write_timing_model gives the structure: pins, capacitances, clock tree arcs
# and one arc per port and clock. Its numbers hold one delay per arc, from the
# late analysis, and take the capture clock's insertion from the other side of
# the derate, so this file writes each number again from the analysis that the
# chip's check uses:
#   setup constraint   late data, early capture clock, from the port
#   hold constraint    early data, late capture clock, from the port
#   clock to output    late (max) or early (min) arrival and slew at the port,
#                      at each load of the table
# Both files carry the same setup and hold constraints; the late one carries
# the max clock to output and the early one the min, as a max/min pair that is
# read with read_liberty -max and read_liberty -min. The clock tree arcs stay
# as write_timing_model gives them, and so do the arcs of the ports named in
# keep (the asynchronous resets, which the block bounds inside).

namespace eval timing_models {
    variable tables {rise_constraint fall_constraint cell_rise cell_fall rise_transition fall_transition}
}

# Arcs of the template: a dict from "pin clock type" to 1, and the loads of its tables
proc timing_models::read_template {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set arcs [dict create]
    set loads [dict create]
    set pin ""
    set related ""
    set type ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type]} {
            if {$related ne ""} {
                dict set arcs [list $pin $related $type] 1
            }
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index] && $related ne ""} {
            foreach load [split $index ,] {
                dict set loads [format %.5f [string trim $load]] 1
            }
        }
    }
    return [list $text $arcs [lsort -real [dict keys $loads]]]
}

# Setup and hold constraints of every input arc: a dict from "pin clock check rf" to ps. Each
# comes from the worst path from the port to a register of the clock, less the arrival at the
# port, so that the constraints stay as the block's SDC sets them: the timer can't replace an
# input delay that hangs on a reference pin. The capture clock's insertion and the library's
# setup or hold time are the path end's; clock uncertainty and the removal of common clock path
# pessimism are left to the chip.
proc timing_models::input_constraints {arcs keep} {
    set values [dict create]
    dict for {arc -} $arcs {
        lassign $arc pin clock type
        if {$type ni {setup_rising hold_rising} || [keep_pin $pin $keep]} {
            continue
        }
        set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set side [expr {$check eq "setup" ? "max" : "min"}]
        foreach rf {rise fall} {
            set ends [find_timing_paths -${rf}_from [get_ports $pin] -to [get_clocks $clock] \
                -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                error "no $check path from $rf $pin to $clock, which write_timing_model gives an arc"
            }
            set end [lindex $ends 0]
            if {![$end is_check]} {
                error "the worst $check path from $rf $pin to $clock ends at no register check"
            }
            set path [$end path]
            set start [$path start_path]
            if {$start eq "NULL" || [get_full_name [$start pin]] ne $pin} {
                error "the worst $check path from $rf $pin to $clock does not start at the port"
            }
            set data [expr {[$end data_arrival_time] - [$start arrival]}]
            set capture [$end target_clk_delay]
            set margin [$end margin]
            set value [expr {$check eq "setup" ? $data + $margin - $capture : $capture + $margin - $data}]
            dict set values [list $pin $clock $check $rf] [expr {1e12 * $value}]
        }
    }
    return $values
}

proc timing_models::keep_pin {pin keep} {
    foreach pattern $keep {
        if {[string match $pattern $pin]} {
            return 1
        }
    }
    return 0
}

# Clock to output at every load: a dict from "pin side rf load" to {arrival slew} in ps
proc timing_models::output_delays {arcs loads} {
    set outputs [dict create]
    dict for {arc -} $arcs {
        lassign $arc pin clock type
        if {$type eq "rising_edge"} {
            if {[dict exists $outputs $pin] && [dict get $outputs $pin] ne $clock} {
                error "output $pin has arcs from two clocks"
            }
            dict set outputs $pin $clock
        } elseif {$type ni {setup_rising hold_rising}} {
            error "arc type $type at $pin is not handled"
        }
    }
    set values [dict create]
    foreach load $loads {
        set_load $load [all_outputs]
        dict for {pin clock} $outputs {
            set port [get_ports $pin]
            set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
            foreach side {max min} {
                foreach rf {rise fall} {
                    set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
                    if {$path eq "NULL" || ![regexp " $clock \\^ " [$path tag]]} {
                        error "no $side $rf arrival at $pin from the rising edge of $clock"
                    }
                    set arrival [expr {1e12 * [$path arrival]}]
                    set slew [get_property $port slew_${side}_$rf]
                    dict set values [list $pin $side $rf $load] [list $arrival $slew]
                }
            }
        }
    }
    return $values
}

# The template's text with the numbers of one side
proc timing_models::rewrite {text side constraints delays keep} {
    set out {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set index {}
    set replaced 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set table ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type]} {
        } elseif {[regexp {^\s*([a-z_]+)\((scalar|template_\d+)\)\s*\{} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> list]} {
            set index [lmap load [split $list ,] {format %.5f [string trim $load]}]
        } elseif {[regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent numbers tail]
                  && $related ne "" && ![keep_pin $pin $keep]} {
            if {$type in {setup_rising hold_rising}} {
                if {$table ni {rise_constraint fall_constraint}} {
                    error "table $table in a $type arc of $pin"
                }
                set rf [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
                set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
                set numbers [format %.5f [dict get $constraints [list $pin $related $check $rf]]]
            } elseif {$type eq "rising_edge"} {
                if {![regexp {^(cell|)_?(rise|fall)_?(transition|)$} $table]} {
                    error "table $table in a rising_edge arc of $pin"
                }
                set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
                set item [expr {[string match *transition $table] ? 1 : 0}]
                if {![llength $index]} {
                    error "table $table of $pin has no index"
                }
                set numbers [join [lmap load $index {
                    format %.5f [lindex [dict get $delays [list $pin $side $rf $load]] $item]
                }] ,]
            } else {
                error "values in a $type arc of $pin"
            }
            set line "${indent}values(\"$numbers\")$tail"
            incr replaced
        }
        lappend out $line
    }
    if {$replaced == 0} {
        error "no arc was written"
    }
    return [list [join $out \n] $replaced]
}

# Writes NAME_late.lib and NAME_early.lib in dir from the template that write_timing_model wrote
proc timing_models::write_pair {template dir name keep comment} {
    lassign [read_template $template] text arcs loads
    if {![dict size $arcs] || ![llength $loads]} {
        error "the template $template has no port arcs or no load index"
    }
    set constraints [input_constraints $arcs $keep]
    set delays [output_delays $arcs $loads]
    set written {}
    foreach side {max min} suffix {late early} flag {-max -min} {
        lassign [rewrite $text $side $constraints $delays $keep] content replaced
        set library ${name}_$suffix
        if {![regsub {library \(([^)]+)\)} $content "library ($library)" content]} {
            error "the template has no library line"
        }
        set note "$comment; $suffix model: setup and hold from the block's own checks, clock to output from the $suffix analysis; read with read_liberty $flag"
        if {![regsub {comment\s*:\s*"[^"]*";} $content "comment : \"$note\";" content]} {
            error "the template has no comment line"
        }
        set file [open $dir/$library.lib w]
        puts -nonewline $file $content
        close $file
        lappend written $dir/$library.lib $replaced
    }
    return $written
}
