# Power grid

source [file join [file dirname [info script]] pnr_settings.tcl]
set_thread_count $::threads
read_db [file join $::pnr_dir 2_1_floorplan.odb]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Plan the strap track shares
# A strap blocks every track whose minimum-width wire would come closer to
# it than the spacing that the LEF asks of a wire as wide as the strap.
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set track_pitch [lindex [$grid getGridPatternY 0] 2]
    } else {
        set track_pitch [lindex [$grid getGridPatternX 0] 2]
    }
    set width [set ::[string tolower $layer_name]_width]
    set pitch [set ::[string tolower $layer_name]_pitch]
    set spacing [$layer getSpacing [expr {round($width * $dbu)}]]
    set reach [expr {$width * $dbu + 2 * $spacing + [$layer getWidth]}]
    set blocked [expr {2 * int(ceil($reach / $track_pitch - 1e-6))}]
    set tracks [expr {round($pitch * $dbu / $track_pitch)}]
    puts [format "Planned share of %s: straps %.3f um at %.2f um, %d of %d tracks, %.1f%%" \
        $layer_name $width $pitch $blocked $tracks [expr {100.0 * $blocked / $tracks}]]
}

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {M6 M7} -widths $::ring_width -spacings $::ring_spacing -core_offsets $::ring_offset
add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $::m5_width -pitch $::m5_pitch \
    -spacing [expr {$::m5_pitch / 2 - $::m5_width}] -offset [expr {$::m5_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $::m6_width -pitch $::m6_pitch \
    -spacing [expr {$::m6_pitch / 2 - $::m6_width}] -offset [expr {$::m6_pitch / 4}] -snap_to_grid -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width $::m7_width -pitch $::m7_pitch \
    -spacing [expr {$::m7_pitch / 2 - $::m7_width}] -offset [expr {$::m7_pitch / 4}] -snap_to_grid -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $::v6_cut_pitch $::v6_cut_pitch]

# Join the macros
# The core grid's M5 straps cross the macros' M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY} -halo [lrepeat 4 $::macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Insert the grids
pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Keep signals out of the north margin
# The north edge has no pins, and the router otherwise took bus wires near
# the top along the margin on M2 instead of M6, which broke the slew limit.
# The obstructions come after the grid, so that the top rail keeps its vias.
set core [$block getCoreArea]
set die [$block getDieArea]
foreach layer_name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [$core xMin] [$core yMax] [$core xMax] [$die yMax]
}

# Measure the track shares
# Count the tracks of the core span that the built straps block, ring
# excluded, and stop when a layer is over its limit.
set core [$block getCoreArea]
set failed 0
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
        set tracks [$grid getGridY]
        set low [$core yMin]
        set high [$core yMax]
    } else {
        set tracks [$grid getGridX]
        set low [$core xMin]
        set high [$core xMax]
    }
    set minimum [$layer getWidth]
    set keepouts {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$horizontal} {
                    set width [$box getDY]
                    set edge0 [$box yMin]
                    set edge1 [$box yMax]
                } else {
                    set width [$box getDX]
                    set edge0 [$box xMin]
                    set edge1 [$box xMax]
                }
                if {$edge0 < $low || $edge1 > $high} {
                    continue
                }
                set reach [expr {[$layer getSpacing $width] + $minimum / 2}]
                lappend keepouts [expr {$edge0 - $reach}] [expr {$edge1 + $reach}]
            }
        }
    }
    set total 0
    set blocked 0
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        incr total
        foreach {k0 k1} $keepouts {
            if {$track > $k0 && $track < $k1} {
                incr blocked
                break
            }
        }
    }
    set share [expr {double($blocked) / $total}]
    puts [format "Grid share of %s: %d of %d tracks, %.1f%% (limit %.0f%%)" $layer_name $blocked $total [expr {100 * $share}] [expr {100 * $::max_grid_share}]]
    if {$share > $::max_grid_share} {
        set failed 1
    }
}
if {$failed} {
    puts "Error: the grid takes more than its share of tracks"
    exit 1
}

write_db [file join $::pnr_dir 2_2_pdn.odb]
