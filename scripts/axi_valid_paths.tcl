# AXI valid paths
#
# Reports the worst setup and hold path from each of s_axi_awvalid,
# s_axi_wvalid and s_axi_arvalid on the routed database, at one corner in
# func mode under the constraints of GRADE (800 or 900). These valids reach
# the write enables and the read tracking at the ready edge as well as their
# input registers. VALID_DB is the database, VALID_SPEF its parasitics and
# VALID_CORNER slow (the default) or fast. It is a report for the run
# records, not a check.

source [file join [file dirname [info script]] .. flow route_settings.tcl]

set corner slow
if {[info exists ::env(VALID_CORNER)] && $::env(VALID_CORNER) ne ""} {
    set corner $::env(VALID_CORNER)
}
foreach lib $::liberty($corner) {
    read_liberty $lib
}
read_db $::env(VALID_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VALID_SPEF)] 1]
read_spef $::env(VALID_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::sdc_file

# Report each valid's worst paths and its loads
foreach port {s_axi_awvalid s_axi_wvalid s_axi_arvalid} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            error "no $delay path from $port"
        }
        set path [lindex $paths 0]
        puts [format "VALID: %s %s %-13s %s to %-50s %7.1f ps" $::env(GRADE) $corner $port $delay \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set loads [get_fanout -from [get_ports $port] -endpoints_only]
    puts [format "VALID: %s %s %s reaches %d endpoints" $::env(GRADE) $corner $port [llength $loads]]
}
