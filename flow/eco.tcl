# Timing ECO on the routed database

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
read_db [file join $::pnr_dir 5_2_detail_route.odb]
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::sdc_file
source [file join [file dirname [info script]] scan_enable.tcl]
source $::rc_tcl
set_dont_use $::dont_use

set block [ord::get_db_block]

# Set the repair margins and rounds
# Sign-off's extracted hold slack came out up to 23 ps below the flow's
# global-route estimate on port and scan paths (run F3), and a hold margin
# of 25 ps at repair took 11,743 hold buffers where 12 ps took 5,382 (run
# F4), so the last misses are repaired on the extracted routing instead.
# A second round stopped in repair_design with RSZ-0074 on the global
# routes of a rerouted net (run F5), so one round is made.
set eco_hold_margin 6
set eco_slew_margin 10
set eco_rounds 1
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
set_routing_layers -clock $::min_clock_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed wires
# The global-route estimate put the mean clock arrival some 27 ps late and
# long channel nets 35% under their slew (run F3), so the last misses are
# judged and repaired on the extraction, with the rules that sign-off uses.
# The cut resistances come from the platform's RC script, in kohm.
set channel [open $::rc_tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.Ee+-]+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    }
}
close $channel
define_process_corner -ext_model_index 0 X
proc extract_both {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    set spef [file join $::pnr_dir $name.spef]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Repair and route again until the extraction is clean
for {set round 1} {1} {incr round} {
    extract_both 5_3_eco_round$round
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "ECO: round %d, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
        $round $setup $hold $slews $caps]
    report_stage_timing
    if {($setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0) || $round > $eco_rounds} {
        break
    }

    # Repair slew, setup and hold
    set cells_before [llength [$block getInsts]]
    set_dont_use [get_lib_cells $::hold_cells]
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp

    # Free the delay cells for hold repair alone
    # Slew repair took HB1xp67 as a buffer on the reset fanout, 199 ps a
    # stage (the routed ECO on run F3's database).
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $::hold_buffer_percent
    legalize $block
    check_placement -verbose
    global_connect
    puts "ECO: round $round added [expr {[llength [$block getInsts]] - $cells_before}] cells"
    global_route -end_incremental -congestion_report_file [file join $::pnr_dir 5_3_eco_congestion.rpt]

    # Unroute every net and keep the guides
    # Routing only the changed nets beside the old wires started at 1.3
    # million violations on run F3's database, so every wire is routed again
    # along its guides, which takes as long as the first detailed route.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route \
        -output_drc [file join $::pnr_dir 5_3_eco_drc.rpt] \
        -droute_end_iter $::droute_end_iterations \
        -verbose 1
    set violations [detailed_route_num_drvs]
    puts "ECO: round $round routed with $violations violations"
    if {$violations} {
        break
    }
}
puts "Route: [detailed_route_num_drvs] violations after the ECO"

write_db [file join $::pnr_dir 5_3_eco.odb]
