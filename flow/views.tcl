# Hand-off views

source [file join [file dirname [info script]] route_settings.tcl]
set_thread_count $::threads
file mkdir $::view_dir

# Read one corner
# A session with several corners loaded gives the fast view the slow
# clock-to-output, so each corner's views come from a session of their own.
# A constraints session (VIEW_MODE set) reads the slow corner.
set mode ""
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
set corner [expr {$mode eq "" ? $::env(VIEW_CORNER) : "slow"}]
set code $::corner_code($corner)
foreach lib $::liberty($corner) {
    read_liberty $lib
}
read_db [file join $::pnr_dir 6_final.odb]
set spef [file join $::view_dir ${::design}_$code.spef]

# Write the constraints of one mode
# The reference registers of the port budgets are chosen on the slow
# corner's parasitics, as sign-off chooses them for that corner.
if {$mode ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::sdc_file
    # Name the 800 MHz grade's constraints as in earlier releases
    set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : 800}]
    set prefix [expr {$grade == 800 ? $::design : "${::design}_$grade"}]
    set sdc [file join $::view_dir ${prefix}_$mode.sdc]
    write_sdc -no_timestamp $sdc

    # Sort each run of derates
    # write_sdc lists the SRAM masters' derates in heap-address order, so
    # two builds wrote them in different orders (runs B1 and B2). Their
    # order has no meaning, so each run of them is sorted.
    set file [open $sdc r]
    set lines [split [read $file] "\n"]
    close $file
    set sorted {}
    set run {}
    foreach line $lines {
        if {[string match "set_timing_derate *" $line]} {
            lappend run $line
            continue
        }
        lappend sorted {*}[lsort $run] $line
        set run {}
    }
    lappend sorted {*}[lsort $run]
    set file [open $sdc w]
    puts -nonewline $file [join $sorted "\n"]
    close $file
    exit
}

# Extract parasitics
# The timer sees none of them until the SPEF is read back. Without it the
# timing model of run F7 was written without wires.
extract_routing
write_spef_undated $spef
read_spef $spef

# Load each output with its own wire
# write_timing_model indexes its output tables by the driver's load and
# leaves out the wire between driver and port (7.6 fF on s_axi_rdata[0],
# about 50 ps at SS), so that wire is set as the port's load. The SPEF is
# read again, because a load set after it is timed wrongly.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
foreach port [all_outputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set wire [[get_nets [$net getName]] wire_capacitance $scene max]
    set_load [expr {$wire * 1e15}] $port
}
read_spef $spef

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
if {$corner ne "slow"} {
    exit
}

# Write the netlist
write_verilog -remove_cells $::physical_only_cells [file join $::view_dir $::design.v]

# Block the whole die on M1 to M7
# The abstract bloats each layer only over its drawn shapes, which left the
# empty margin at the north edge open to routing from above.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers [file join $::view_dir $::design.lef]
