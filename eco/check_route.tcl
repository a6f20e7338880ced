# Check the routed ECO with every wire in place

source [file join [file dirname [info script]] .. flow route_settings.tcl]
set_thread_count $::threads
read_db $::env(ROUTED_DB)

set file [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $file]] "\n"]
close $file

# Run the router's own check on the restored database
# The router did not hold its corner spacing rules against the held wires,
# so four corner spacing errors between new and held wires reached sign-off
# (run X1). A check in the routing session sees the held wires as they were
# during the route, so it runs here, in a session of its own.
drt::check_drc -output_file $::env(CHECK_DRC)

# Name the held nets in the violations
# Make releases them for the next attempt. A violation that involves no
# touched net was in the base database too, and one among touched nets
# alone is the router's to mend, so neither releases a wire.
proc violation_nets {report} {
    set violations {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:} $line]} {
            set nets {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                lappend nets $name
            }
            lappend violations $nets
        }
    }
    close $file
    return $violations
}
set router [llength [violation_nets $::env(ROUTE_DRC)]]
set blocking {}
set crossing 0
foreach nets [concat [violation_nets $::env(ROUTE_DRC)] [violation_nets $::env(CHECK_DRC)]] {
    set held {}
    set new 0
    foreach name $nets {
        if {$name in $touched} {
            set new 1
        } else {
            lappend held $name
        }
    }
    if {!$new || ![llength $held]} {
        continue
    }
    incr crossing
    foreach name $held {
        if {$name ni $blocking} {
            lappend blocking $name
        }
    }
}
set file [open $::env(BLOCKING_NETS) w]
puts -nonewline $file [join $blocking "\n"]
close $file
puts "Route: [expr {$router + $crossing}] violations after the ECO route, $router from the router and\
    $crossing between touched and held nets"
if {[llength $blocking]} {
    puts "ECO route: held nets in the violations: $blocking"
}
