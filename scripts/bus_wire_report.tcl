# Sector bus wire report

source [file join [file dirname [info script]] .. flow route_settings.tcl]

# Read one corner with the routed parasitics
# DATABASE, SPEF and CORNER (slow or fast) name the inputs.
foreach name {DATABASE SPEF CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: set $name"
        exit 1
    }
}
foreach lib $::liberty($::env(CORNER)) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::sdc_file
read_spef $::env(SPEF)

# Collect the far-end slews
# A wire ends at a second-stage register's D pin, and a repeated wire also
# at its repeater's input.
set limit 320.0
set far_end {}
set repeater_inputs {}
foreach pin [get_pins -quiet fmt_out_*_reg*/D] {
    lappend far_end [get_property $pin slew_max]
}
foreach pin [get_pins -quiet bus_repeater_*/A] {
    lappend repeater_inputs [get_property $pin slew_max]
}
if {[llength $far_end] == 0} {
    puts "Error: no second-stage registers found"
    exit 1
}
proc summary {label values limit} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set median [lindex $sorted [expr {$count / 2}]]
    set over 0
    foreach value $sorted {
        if {$value > 0.8 * $limit} {
            incr over
        }
    }
    puts [format "%-26s %4d pins, worst %6.1f ps, median %6.1f ps, %d over %.0f ps (80%% of the limit)" \
        $label $count [lindex $sorted end] $median $over [expr {0.8 * $limit}]]
}
summary "second-stage D pins" $far_end $limit
if {[llength $repeater_inputs]} {
    summary "repeater inputs" $repeater_inputs $limit
}

# Report the stage paths
set_propagated_clock [all_clocks]
set ends [get_pins fmt_out_*_reg*/D]
foreach type {max min} {
    set path [lindex [find_timing_paths -path_delay $type -to $ends -group_path_count 1] 0]
    puts [format "stage paths %s: worst slack %.1f ps at %s" $type \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
