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
set routed_db [file join $::pnr_dir 5_2_detail_route.odb]
read_db $routed_db
source $::rc_tcl
set_dont_use $::dont_use

set block [ord::get_db_block]

# Set the repair margins
# Sign-off's extracted hold slack came out up to 23 ps below the flow's
# global-route estimate on port and scan paths (run F3), and a hold margin
# of 25 ps at repair took 11,743 hold buffers where 12 ps took 5,382 (run
# F4), so the last misses are repaired on the extracted routing instead.
# The reroute after the repair moved the extracted hold slack of endpoints
# that it left alone by up to 5 ps on run R4's database, hence 10 ps here.
set eco_hold_margin 10
set eco_slew_margin 10

# Setup repair aims at 20 ps at 900 MHz, where the layout is closed. On
# run R6's database this stage's extraction equalled sign-off's, and its
# worst port path read 0.6 ps better with the fast corner loaded too. The
# reroute after the repair moved endpoints that it left alone by up to 5 ps
# (run R4), and the rest is margin. The 800 MHz grade's +36.5 ps goal then
# holds with its 139 ps of longer period.
set eco_setup_margin 20
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
set_routing_layers -clock $::min_clock_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Keep a copy of every routed wire and the pins of every net
# Extraction rewrites the wires that it reads and drops the router's patch
# shapes, and the database written after it carried 15,812 M2 minimum-area
# and 18,156 V1 enclosure errors into sign-off (run F6). The copies go back
# on every net that the repair leaves alone.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set saved_pins($name) [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        set saved_wire($name) [odb::dbWire_create $block]
        $saved_wire($name) append [$net getWire]
    }
}
puts "ECO: kept [array size saved_wire] routed wires"

# Extract the routed wires
# The global-route estimate put the mean clock arrival some 27 ps late and
# long channel nets 35% under their slew (run F3), so the last misses are
# judged and repaired on the extraction, with the rules that sign-off uses.
define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_routing
    write_spef_undated $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
proc report_extracted {label} {
    puts [format "ECO: %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_stage_timing
}
extract [file join $::pnr_dir 5_3_eco_before.spef]

# Read the constraints on the extracted parasitics
# Each port budget counts from the register whose clock arrival is nearest
# the mean when the constraints are read. Read before any parasitics, they
# chose seg_cylinder[0], 19.1 ps ahead of the mean at SS on run R6's
# database, where sign-off, which reads its parasitics first, chose a
# register at the mean, and the rec_ready input paths then read 17.1 ps
# better here than at sign-off. Read after the extraction, they choose as sign-off
# does.
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::sdc_file
source [file join [file dirname [info script]] scan_enable.tcl]
report_extracted "extracted before repair"

# Note the cells placed before the repair
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        set placed_master([$inst getName]) [[$inst getMaster] getName]
    }
}

# Give each output that also feeds the block a buffer at its pin
# The Liberty view takes each output's own net as a lumped load at the
# driver. Where that net also runs to loads inside the block, the model
# left out their wire delay, and s_axi_wready's clock-to-output read
# 25.7 ps under flat timing at SS in build U1, over the tolerance of the
# views check. A buffer at the pin leaves the port a short net of its own.
# Constant outputs from tie cells never switch and keep their nets.
set cells_before [llength [$block getInsts]]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr sinks
        }
    }
    if {$driver eq "" || $sinks == 0 || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]_port_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] $name]
    set inner_net [odb::dbNet_create $block ${name}_net]
    # Move the driver and the inner loads, so that the port keeps the net
    # of its own name, which the netlist joins to the port
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "ECO: $port_buffers outputs given a buffer at the pin"

# Repair slew, setup and hold
set_dont_use [get_lib_cells $::hold_cells]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp

# Free the delay cells for hold repair alone
# Slew repair took HB1xp67 as a buffer on the reset fanout, 199 ps a
# stage (the routed ECO on run F3's database).
unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $::hold_buffer_percent

# Judge the repair again on the extracted parasitics
# repair_timing puts a placement estimate on every net that it tries, even
# where it takes the move back. On run R4's database that raised the wire
# load of u_bitmap.bitmap_state[3][1] from 5.05 to 7.53 fF with its pins
# unchanged, and so hid a hold slack of 2.6 ps at u_bitmap.buffer_word[0]/SI
# as 9.3 ps. Reading the SPEF again puts the extraction back on every such
# net, and a further round repairs what the estimates hid.
# A round that gains nothing ends the loop, because the estimates can hide
# an endpoint from every round.
set before_spef [file join $::pnr_dir 5_3_eco_before.spef]
set last_hold -1e9
for {set round 1} {$round <= 3} {incr round} {
    foreach corner {slow fast} {
        read_spef -corner $corner $before_spef
    }
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "ECO: repair round %d, setup %.1f ps, hold %.1f ps on the extraction read again" $round \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] $worst_hold]
    if {$worst_hold >= $eco_hold_margin || $worst_hold <= $last_hold + 0.05} {
        break
    }
    set last_hold $worst_hold
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $::hold_buffer_percent
}

# Legalize only the new and resized cells
# Left free, legalization moved 187 cells of the routed design on run R4's
# database, hold and port buffers among them, and 583 nets had to be
# routed again for 148 new buffers.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed_master($name)] && $placed_master($name) eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize $block
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $::pnr_dir 5_3_eco_congestion.rpt]

# Find the nets whose pins the repair added, moved or swapped
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![info exists saved_pins($name)] || $saved_pins($name) ne [net_pins $net]} {
        set reroute($name) 1
        incr changed
    }
    unset -nocomplain saved_pins($name)
}
set removed [array size saved_pins]
puts "ECO: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells,\
    changed $changed nets and removed $removed"

# Unroute the nets of pins that stopped the router before
# On run F8's database the router stopped with DRT-1231 (a pin without
# access point) on an untouched net that had kept its wire. A second
# detailed_route in the same session kept the first one's state and ended
# with 239 violations, so make runs the stage again and names those pins.
if {[info exists ::env(ECO_UNROUTE_PINS)]} {
    foreach pin [split [string trim $::env(ECO_UNROUTE_PINS)]] {
        if {$pin eq ""} {
            continue
        }
        set net [[$block findITerm $pin] getNet]
        set reroute([$net getName]) 1
        incr changed
        puts "ECO: unrouting [$net getName] for its pin $pin"
    }
}

# Keep the detailed route as it is when the repair did nothing
set eco_db [file join $::pnr_dir 5_3_eco.odb]
if {$changed == 0 && $removed == 0} {
    puts "ECO: nothing changed, so the detailed route is written unchanged"
    file copy -force $routed_db $eco_db
    puts "Route: 0 violations after the ECO, nothing rerouted"
    exit
}

# Unroute kept wires that end on a pin at a router tile edge
# The router works in tiles of seven gcells (3.99 um), and it stopped with
# DRT-1231 (a pin without access point) where a kept wire had a vertex on
# its own pin's M2 bar at a tile edge and the pin's access points all lay
# in the next tile. On run R6's database only the wires to the SE pins of
# u_rle.cylinder[5] and u_merge.gen_stage_slot[0].slot_data[33] had such a
# vertex, and with their nets unrouted here the first attempt routed clean
# (run E2).
# The router shifts its tiles from one pass to the next, so every gcell
# line is taken as a tile edge. On run R11's database the wire to
# core_reset_extended/SE had its vertex on gcell line 170 (x = 96.9 um),
# two gcells past a first-pass edge, and the router stopped in its third
# pass.
set gcell_grid [$block getGCellGrid]
foreach x [$gcell_grid getGridX] {
    set tile_edge(x,$x) 1
}
foreach y [$gcell_grid getGridY] {
    set tile_edge(y,$y) 1
}
set tech [ord::get_db_tech]
set routing_layers {}
for {set level [[$tech findLayer $::min_routing_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $::max_routing_layer] getRoutingLevel]} {incr level} {
    lappend routing_layers [$tech findRoutingLayer $level]
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists reroute($name)] || ![info exists saved_wire($name)]} {
        continue
    }
    set pin_shapes {}
    foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[lsearch -exact $routing_layers $layer] >= 0} {
                lappend pin_shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $iterm]
            }
        }
    }
    if {$pin_shapes eq ""} {
        continue
    }
    set pin ""
    $decoder begin $saved_wire($name)
    while {$pin eq "" && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } else {
            continue
        }
        if {![info exists tile_edge(x,$x)] && ![info exists tile_edge(y,$y)]} {
            continue
        }
        foreach shape $pin_shapes {
            lassign $shape layer x0 y0 x1 y1 iterm
            if {$layer eq [$decoder getLayer] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                break
            }
        }
    }
    if {$pin ne ""} {
        set reroute($name) 1
        puts "ECO: unrouting $name, whose wire ends on its pin $pin at a tile edge"
    }
}

# Put the kept wires back and unroute the changed nets
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[info exists saved_wire($name)]} {
        $saved_wire($name) attach $net
        unset saved_wire($name)
        if {[info exists reroute($name)]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
foreach {name wire} [array get saved_wire] {
    odb::dbWire_destroy $wire
}

# Route the changed nets
# The router keeps the wires put back and repairs what the new and moved
# cells disturb around them.
detailed_route \
    -output_drc [file join $::pnr_dir 5_3_eco_drc.rpt] \
    -droute_end_iter $::droute_end_iterations \
    -verbose 1
puts "Route: [detailed_route_num_drvs] violations after the ECO"

# Write the database ahead of the extraction
# Extraction drops the patch shapes again, so nothing may be written after it.
write_db $eco_db

# Report the repaired routing on a new extraction
extract [file join $::pnr_dir 5_3_eco.spef]
report_extracted "extracted after repair"
