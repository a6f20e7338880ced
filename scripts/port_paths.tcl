# Port paths under the flow's and sign-off's timing set-ups
#
# Reports the ten worst setup paths from input ports and to output ports at
# the slow corner, with the register that each port budget counts from, for
# one way of loading the routed database:
#   PORT_SETUP=flow     both corners loaded, constraints read before the
#                       parasitics (the routed repair's order up to 1.2)
#   PORT_SETUP=ordered  both corners loaded, parasitics read before the
#                       constraints
#   PORT_SETUP=single   the slow corner alone, parasitics read before the
#                       constraints
# PORT_DB is the routed database and PORT_SPEF the parasitics to read.
# Used for the port timing comparison in the run records; it is a report,
# not a check.

source [file join [file dirname [info script]] .. flow route_settings.tcl]
source [file join [file dirname [info script]] .. flow clock_report.tcl]
set setup $::env(PORT_SETUP)
if {$setup ni {flow ordered single}} {
    error "PORT_SETUP must be flow, ordered or single, not $setup"
}
set corners [expr {$setup eq "single" ? {slow} : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::liberty($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(PORT_DB)
set ::clock_tree_built 1
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(PORT_SPEF)
    }
}
if {$setup eq "flow"} {
    read_sdc $::sdc_file
    read_parasitics
} else {
    read_parasitics
    read_sdc $::sdc_file
}

foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts [format "PORT: %s reference %s at %.1f ps, mean %.1f ps (slow)" $clock $pin \
        [pin_arrival $pin $clock slow] [mean_clock_arrival $clock slow]]
}
foreach {label option} {"from inputs" -from "to outputs" -to} {
    set ports [expr {$option eq "-from" ? [all_inputs -no_clocks] : [all_outputs]}]
    set paths [find_timing_paths {*}$option $ports -path_delay max -corner slow -group_path_count 10 -sort_by_slack]
    foreach path [lrange $paths 0 9] {
        puts [format "PORT: %s %-24s %-50s %7.1f ps" $label [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
