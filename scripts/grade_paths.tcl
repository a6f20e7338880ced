# Failing setup endpoints by class

# Times one routed database at one corner in func mode under the
# constraints of GRADE (800 or 900), and sorts every endpoint with setup
# slack under 150 ps into the classes of the speed-grade record: port
# paths, SRAM paths, the adaptation loop and equalizer, dilation into the
# merge point, the control and AXI paths, and the other counters and
# registers, with the paths from the core reset registers apart. A path
# goes into the first class that it matches. Each class
# gives its failing endpoints and its five worst paths. GRADE_DB is the database,
# GRADE_SPEF its parasitics, GRADE_CORNER slow (the default), typical or
# fast. It is a report for the run records, not a check.

source [file join [file dirname [info script]] .. flow route_settings.tcl]

set corner slow
if {[info exists ::env(GRADE_CORNER)] && $::env(GRADE_CORNER) ne ""} {
    set corner $::env(GRADE_CORNER)
}
foreach lib $::liberty($corner) {
    read_liberty $lib
}
read_db $::env(GRADE_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GRADE_SPEF)] 1]
read_spef $::env(GRADE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::sdc_file

# Classify one path by its start and end
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set names [list [get_full_name $start] [get_full_name $end]]
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return port
    }
    if {[lindex [split [lindex $names 0] /] 0] in {u_core_reset.stage2_n core_reset_extended gate_reset_extended}} {
        return reset
    }
    foreach pin [list $start $end] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
            return sram
        }
    }
    foreach name $names {
        if {[string match u_equalizer.* $name]} {
            return equalizer
        }
    }
    foreach name $names {
        if {[string match u_dilate.* $name] || [string match u_bitmap.* $name]} {
            return dilation
        }
    }
    set clocks [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
    if {"ctrl_clk" in $clocks} {
        return control
    }
    foreach name $names {
        if {[string match u_regs.* $name]} {
            return control
        }
    }
    return registers
}

set classes {port reset sram equalizer dilation control registers}
foreach class $classes {
    set count($class) 0
    set paths($class) {}
}

# Sort the endpoints below the listing bound, failing or not
# Path objects last only until the next search, so each is kept as text.
set bound 150.0
set listed [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
set failing 0
set total 0.0
foreach path $listed {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {$slack < 0.0} {
        incr count($class)
        incr failing
        set total [expr {$total + $slack}]
    }
    if {[llength $paths($class)] < 5} {
        lappend paths($class) [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [llength [get_property $path points]]]
    }
}
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
puts [format "GRADE: %s MHz, %s corner, worst setup slack %.1f ps, %d failing endpoints, TNS %.1f ps" \
    $::env(GRADE) $corner $worst $failing $total]

# Report each class
foreach class $classes {
    set worst_class [expr {[llength $paths($class)] ? [format %.1f [lindex $paths($class) 0 0]] : "over $bound"}]
    puts [format "CLASS: %-10s %6d failing endpoints, worst %s ps" $class $count($class) $worst_class]
}
foreach class $classes {
    foreach path $paths($class) {
        lassign $path slack start end points
        puts [format "PATH: %-10s %7.1f ps  %s -> %s  (%d points)" $class $slack $start $end $points]
    }
}

# Detail of the worst path of each class
foreach class $classes {
    if {$count($class) == 0} continue
    lassign [lindex $paths($class) 0] slack start end
    puts "DETAIL: $class"
    report_checks -path_delay max -through [get_pins -quiet $end] -to [get_pins -quiet $end] -fields {slew cap fanout} -digits 1
}
