# Fill and final database

source [file join [file dirname [info script]] route_settings.tcl]
set_thread_count $::threads
read_db [file join $::pnr_dir 5_3_eco.odb]
source [file join [file dirname [info script]] vt_swap.tcl]

# Fill every empty site
filler_placement $::fill_cells
check_placement -verbose
global_connect

# Check the supply connections
# The rails have no block pins, since the chip's grid feeds the core ring.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Drop the channel fences
# They serve legalization only, and the GDS stream would turn them into
# shapes on a layer of their own.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Drop the routing obstructions of the north margin
# They only steered the router, and the hand-off abstract must not carry them.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

write_db [file join $::pnr_dir 6_final.odb]
write_def [file join $::pnr_dir 6_final.def]
