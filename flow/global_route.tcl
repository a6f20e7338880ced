# Global routing

source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] placement_edit.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set_thread_count $::threads

# Read both timing corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::liberty($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $::pnr_dir 4_2_cts_repair.odb]
source $::rc_tcl
set_dont_use $::dont_use

set block [ord::get_db_block]

# Set layers and capacity
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
set_routing_layers -clock $::min_clock_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route \
    -congestion_iterations $::congestion_iterations \
    -congestion_report_file [file join $::pnr_dir 5_1_congestion.rpt] \
    -verbose

# Repair on global-route parasitics
# The estimate ran up to 35% under sign-off's extracted slews on long nets
# in the channels and over the macro row (run F3), hence the margin.
estimate_parasitics -global_routing

# Read the constraints on the global-route parasitics
# Each port budget counts from the register nearest the mean clock arrival
# when the constraints are read, as sign-off reads them after its
# parasitics (flow/eco.tcl gives the figures).
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::sdc_file
source [file join [file dirname [info script]] scan_enable.tcl]
repair_design -slew_margin $::slew_margin
repair_timing -setup -setup_margin $::placed_setup_margin -skip_last_gasp
# Free the delay cells for hold repair alone
# Slew repair took HB1xp67 as a buffer on the reset fanout, 199 ps a stage
# (the routed ECO on run F3's database).
unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent

# Legalize what repair added and route it again
global_route -start_incremental
legalize $block
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $::pnr_dir 5_1_congestion_repair.rpt]

# Report
estimate_parasitics -global_routing
report_stage_timing

write_db [file join $::pnr_dir 5_1_global_route.odb]
