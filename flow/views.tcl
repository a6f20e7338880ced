# Hand-off views

source [file join [file dirname [info script]] route_settings.tcl]
set_thread_count $::threads

# Read one corner
# A session with several corners loaded gives the fast view the slow
# clock-to-output, so each corner's views come from a session of their own.
set corner $::env(VIEW_CORNER)
set code $::corner_code($corner)
foreach lib $::liberty($corner) {
    read_liberty $lib
}
read_db [file join $::pnr_dir 6_final.odb]
file mkdir $::view_dir

# Extract parasitics
extract_parasitics -ext_model_file $::rcx_rules
write_spef [file join $::view_dir ${::design}_$code.spef]

# Read the constraints without port drive and load
# The driving cell would otherwise be counted into every arc of the model.
set ::clock_tree_built 1
set ::port_drive_and_load 0
read_sdc $::sdc_file

# Write the timing model
write_timing_model -library_name ${::design}_$code -cell_name $::design \
    [file join $::view_dir ${::design}_$code.lib]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the corner-free views once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::view_dir $::design.lef]
    write_verilog -remove_cells $::physical_only_cells [file join $::view_dir $::design.v]
    write_sdc -no_timestamp [file join $::view_dir $::design.sdc]
}
