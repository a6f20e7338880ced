# Detailed routing

source [file join [file dirname [info script]] route_settings.tcl]
set_thread_count $::threads
read_db [file join $::pnr_dir 5_1_global_route.odb]
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
set_routing_layers -clock $::min_clock_routing_layer-$::max_routing_layer

# Route
detailed_route \
    -output_drc [file join $::pnr_dir 5_2_route_drc.rpt] \
    -droute_end_iter $::droute_end_iterations \
    -verbose 1

# Count what is left
set violations [detailed_route_num_drvs]
puts "Route: $violations violations after detailed routing"

write_db [file join $::pnr_dir 5_2_detail_route.odb]
