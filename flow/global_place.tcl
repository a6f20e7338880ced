# Global placement

source [file join [file dirname [info script]] pnr_settings.tcl]
set_thread_count $::threads
read_db [file join $::pnr_dir 3_1_scan_swap.odb]

# Place the cells without the pins
global_placement -skip_io -density $::place_density

# Place the cells again with the pins
global_placement -density $::place_density

# Keep each reset synchronizer together
# The second stage goes beside the first, which sits near its reset pin, so
# that the path between them stays short. Repair then buffers the
# synchronized reset out to its loads, and legalization settles the pair.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match $::synchronizer_first_stage [$inst getName]]} {
        continue
    }
    set second [$block findInst [string map {stage1_n stage2_n} [$inst getName]]]
    if {$second eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    $second setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    puts "Placement: [$second getName] moved beside [$inst getName]"
}

# Release the cells that the floorplan placed
# The bus stages and the channel read logic stay where they are, but later
# repair may size them and legalization may then shift them.
set released {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lappend released $inst
    }
}
puts "Placement: [llength $released] cells placed by the floorplan released"

# Fence the channels
# Legalization treats a blockage as hard and would push the read logic out,
# so each channel blockage becomes an exclusive region whose group is the
# read logic. Legalization then keeps that logic in and every other cell
# out, and a buffer that later repair puts there can join the group.
set channels 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set region [odb::dbRegion_create $block channel_$channels]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region channel_$channels]
    foreach inst $released {
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
        }
    }
    puts "Placement: channel_$channels fences [llength [$group getInsts]] cells"
    odb::dbBlockage_destroy $blockage
    incr channels
}

# Add the spare cells
source [file join [file dirname [info script]] spare_cells.tcl]

write_db [file join $::pnr_dir 3_2_global_place.odb]
