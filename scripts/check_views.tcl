# Flat port timing for the views check

source [file join [file dirname [info script]] .. flow route_settings.tcl]
set_thread_count [expr {min($::threads, 4)}]

proc fail {reason} {
    puts "FAIL views flat timing: $reason"
    exit 1
}

foreach name {DATABASE VIEW_CORNER SPEF OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
set corner $::env(VIEW_CORNER)
if {![info exists ::liberty($corner)]} {
    fail "unknown corner $corner"
}
foreach path [list $::env(DATABASE) $::env(SPEF)] {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}

# Read the corner, the routed block and its parasitics
# The ports get the sign-off load and no driving cell, as the timing model
# is written. The load is set before the SPEF is read, because a later one
# is timed wrongly.
foreach lib $::liberty($corner) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set_load 4 [all_outputs]
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::port_drive_and_load 0
read_sdc $::sdc_file

# Leave the uncertainty out, as the model does
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}

# Name the SRAM masters
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [$inst getName] 1
    }
}

# Tell whether a path touches an SRAM
proc through_sram {path_end} {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[dict exists $::srams [get_full_name [get_cells -of_objects $pin]]]} {
            return 1
        }
    }
    return 0
}

# Find the worst path of one port and one check
# Each figure counts from the clock edge at its clock port, so the input
# delay that the constraints put on the port is taken back out.
proc port_figure {port direction side} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set worst ""
    foreach path_end $paths {
        set slack [get_property $path_end slack]
        if {$slack eq "INF" || $slack eq "-INF"} {
            continue
        }
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        return {}
    }
    set points [get_property $worst points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $worst slack]
    if {$direction eq "input"} {
        set clock [get_full_name [get_property $worst endpoint_clock]]
        set period [get_property [get_clocks $clock] period]
        if {$side eq "max"} {
            set figure [expr {$period - $slack - $start_arrival}]
        } else {
            set figure [expr {$start_arrival - $slack}]
        }
    } else {
        set clock [get_full_name [get_property $worst startpoint_clock]]
        set figure $arrival
    }
    return [list $clock $figure [through_sram $worst] [get_full_name [get_property $worst endpoint]]]
}

# Time every port with the derates, then without them
# write_timing_model leaves the OCV derates out, so the model is compared
# with the figures without them. The derated ones are those of sign-off.
set ports {}
foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] [get_property $port direction] $port]
}
set figures [dict create]
foreach pass {signoff nominal} {
    if {$pass eq "nominal"} {
        foreach side {-early -late} {
            set_timing_derate $side -cell_delay 1.0
            set_timing_derate $side -net_delay 1.0
            foreach macro $::macros {
                set_timing_derate $side -cell_delay 1.0 [get_lib_cells */$macro]
            }
        }
    }
    set count 0
    foreach item $ports {
        lassign $item name direction port
        if {$direction eq "input"} {
            set checks {setup max hold min}
        } else {
            set checks {clock_to_output max clock_to_output_min min}
        }
        foreach {check side} $checks {
            set result [port_figure $port $direction $side]
            if {$result ne ""} {
                dict set figures $name $check $pass $result
            }
        }
        incr count
        if {$count % 200 == 0} {
            puts "views flat timing: $pass $count ports"
        }
    }
}

# Write the figures
set output [open $::env(OUTPUT) w]
puts $output "port\tdirection\tcheck\tclock\tnominal_ps\tsignoff_ps\tsram\tendpoint"
foreach item $ports {
    lassign $item name direction
    if {![dict exists $figures $name]} {
        continue
    }
    dict for {check passes} [dict get $figures $name] {
        if {![dict exists $passes nominal] || ![dict exists $passes signoff]} {
            continue
        }
        lassign [dict get $passes nominal] clock nominal sram endpoint
        set signoff [lindex [dict get $passes signoff] 1]
        puts $output [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d\t%s" $name $direction $check $clock $nominal $signoff $sram $endpoint]
    }
}
close $output
puts "views flat timing: [llength $ports] ports written to $::env(OUTPUT)"
