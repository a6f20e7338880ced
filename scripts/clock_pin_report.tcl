# Clock pin transitions

# Prints the rising transition that the SDC's driving cell gives at each
# clock pin of the routed block, at one corner, with that corner's SPEF.
# The integration notes quote it as the transition a chip must deliver.
source [file join [file dirname [info script]] .. flow route_settings.tcl]

foreach name {DATABASE VIEW_CORNER SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL clock pin report: set $name"
        exit 1
    }
}
set corner $::env(VIEW_CORNER)

# Read the corner, the routed block and its parasitics
foreach lib $::liberty($corner) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::sdc_file

# Report each clock pin
foreach port $::clock_ports {
    set slew [get_property [get_ports $port] slew_max_rise]
    if {$slew eq ""} {
        puts "FAIL clock pin report: no transition at $port"
        exit 1
    }
    puts [format "Clock pin %-9s %-8s rising transition %6.1f ps" $port $corner $slew]
}
