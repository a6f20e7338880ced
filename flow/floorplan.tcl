# Floorplan

source [file join [file dirname [info script]] pnr_settings.tcl]
set_thread_count $::threads

# Read the netlist
foreach lef $::lefs {
    read_lef $lef
}
foreach lib $::liberty(slow) {
    read_liberty $lib
}
read_verilog $::netlist
link_design $::design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::site] ne "NULL"} {
        set site_object [$lib findSite $::site]
    }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
        incr flop_count
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Area: cells %.0f um2 (%d flops as SDFH), macros %.0f um2" $cell_area $flop_count $macro_area]

# Add the spare cells
# The spares are created after global placement, so their area comes from
# the settings.
set spare_area 0.0
set spare_count 0
set cluster_count 0
dict for {unit setting} $::spare_units {
    set clusters [dict get $setting clusters]
    set cells [list $::spare_tie_cell 1]
    foreach {cell number} [dict get $::spare_mixes [dict get $setting mix]] {
        lappend cells ${cell}_ASAP7_75t_$::primary_vt $number
    }
    foreach {cell number} $cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            puts "Error: no master $cell for spare cells"
            exit 1
        }
        incr spare_count [expr {$clusters * $number}]
        set spare_area [expr {$spare_area + $clusters * $number * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr cluster_count $clusters
}
puts [format "Area: %d spare and tie cells in %d clusters, %.1f um2" $spare_count $cluster_count $spare_area]

# Check the starting utilization
# The outline is fixed with the RTL, so a later netlist is held to it and
# not sized to it.
lassign $::core_area core_x0 core_y0 core_x1 core_y1
lassign $::die_area die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
lassign $::start_utilization_band low high
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%, band %.0f%% to %.0f%%" \
    $core_width $core_height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {100.0 * $utilization}] [expr {100.0 * $low}] [expr {100.0 * $high}]]
if {$utilization < $low || $utilization > $high} {
    puts "Error: the starting utilization lies outside its band"
    exit 1
}

# Check the outline grid
# The core height must stay a multiple of eight rows (45 M4 tracks), so that
# macros flush with the north edge keep their M4 pins on track.
set height_grid [expr {8 * $row_height}]
set rows [expr {$core_height / $height_grid}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
    puts "Error: the core is off the row and site grid"
    exit 1
}

initialize_floorplan \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $::site
source $::tracks_tcl

# Find the macros
proc find_macros {block master_name pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
            lappend found $index $inst
        }
    }
    return [lsort -stride 2 -index 0 $found]
}
set bitmaps [find_macros $block $::bitmap_master $::bitmap_pattern]
set lists [find_macros $block $::list_master $::list_pattern]
set stages [find_macros $block $::stage_master $::stage_pattern]
if {[llength $bitmaps] != 8 || [llength $lists] != 4 || [llength $stages] != 2} {
    puts "Error: expected four bitmaps, two lists and one staging SRAM"
    exit 1
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_down {value origin grid} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

set m4_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-30s %-2s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

# Stack the list and staging SRAMs at the north-east
# In R0 their pins face west, toward the merge sorter. A gap between them
# keeps each lowest M4 pin clear of the macro below, which the router's
# spacing rule needs.
set stack_x1 [expr {$core_x1 - $::bus_column_width - $::macro_halo}]
lassign [macro_size [dict get $lists 0]] list_width list_height
set stack_x [snap_down [expr {$stack_x1 - $list_width}] $core_x0 $site_width]
set y [expr {$core_y1 - $list_height}]
place_at [dict get $lists 0] $stack_x $y R0
set y [expr {$y - $list_height - $::stack_gap}]
place_at [dict get $lists 1] $stack_x $y R0
set stage_height [lindex [macro_size [dict get $stages u_stage]] 1]
set y [expr {$y - $stage_height - $::stack_gap}]
place_at [dict get $stages u_stage] $stack_x $y R0

# Line up the bitmaps against the north edge
# B0 and B2 are mirrored so that their pins face B1 and B3 across channels
# c0 and c1; B1 and B2 abut on their pinless edges.
lassign [macro_size [dict get $bitmaps 0]] bitmap_width bitmap_height
set bitmap_y [expr {$core_y1 - $bitmap_height}]
set x [snap_down [expr {$stack_x - $::list_gap - $bitmap_width}] $core_x0 $site_width]
set bitmap_x(3) $x
set x [snap_down [expr {$x - $::channel_width - $bitmap_width}] $core_x0 $site_width]
set bitmap_x(2) $x
set x [snap_down [expr {$x - $bitmap_width}] $core_x0 $site_width]
set bitmap_x(1) $x
set x [snap_down [expr {$x - $::channel_width - $bitmap_width}] $core_x0 $site_width]
set bitmap_x(0) $x
foreach index {0 1 2 3} {
    set orient R0
    if {$index in $::mirrored_bitmaps} {
        set orient MY
    }
    place_at [dict get $bitmaps $index] $bitmap_x($index) $bitmap_y $orient
}
if {$bitmap_x(0) < $core_x0 + 0.3 * $core_width} {
    puts "Warning: the bitmap row reaches into the west third of the core"
}

# Check the macro grid
# The macro pins are on M4, so each macro's origin also keeps the M4 pitch.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid || $y % round($m4_pitch * $dbu)} {
            puts "Error: [$inst getName] is off grid"
            exit 1
        }
    }
}

# Insert tap cells
# Rows are cut within the halo of each macro, and every row segment gets a
# tap at both ends, which covers the short rows in the channels.
tapcell \
    -distance $::tap_distance \
    -tapcell_master $::tap_cell \
    -endcap_master $::tap_cell \
    -halo_width_x $::macro_halo \
    -halo_width_y $::macro_halo

# Trace the netlist
proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]}]
}
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}
proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc net_loads {net} {
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return $loads
}
proc register_after {net} {
    set passed {}
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set loads [net_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        if {[is_register [$inst getMaster]]} {
            return [list $inst $passed]
        }
        if {[single_input $inst] eq "NULL"} {
            break
        }
        lappend passed $inst
        set net [[single_output $inst] getNet]
    }
    return [list NULL $passed]
}
proc register_before {net} {
    set passed {}
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[is_register [$driver getMaster]]} {
            return [list $driver $passed]
        }
        set input [single_input $driver]
        if {$input eq "NULL"} {
            break
        }
        set passed [linsert $passed 0 $driver]
        set net [$input getNet]
    }
    return [list NULL $passed]
}

# Place cells in a row
# The cells go side by side from x in the given direction, around the tap
# cells, in the row segment that holds the point. A DFFHQN takes the width
# of its SDFH twin, which replaces it after the floorplan.
proc placed_width {master} {
    if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    return [$master getWidth]
}
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc place_cells {block insts x y direction} {
    global occupied
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set row NULL
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x <= [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq "NULL"} {
        return 0
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    set cursor [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    if {$direction < 0} {
        set insts [lreverse $insts]
    }
    foreach inst $insts {
        set width [placed_width [$inst getMaster]]
        while 1 {
            set left [expr {$direction < 0 ? $cursor - $width : $cursor}]
            set clash 0
            foreach span $taken {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set clash 1
                    set cursor [lindex $span [expr {$direction < 0 ? 0 : 1}]]
                }
            }
            if {!$clash} {
                break
            }
        }
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
            return 0
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken [list $left [expr {$left + $width}]]
        set cursor [expr {$direction < 0 ? $left : $left + $width}]
    }
    dict set occupied [$box yMin] $taken
    return 1
}

# Place the bus pins
# Bit i of fmt_in and of fmt_out share one M4 track, so that each bit
# crosses the block as one straight wire, and the bits spread evenly over
# the height of the bitmap row. The bits go lane by lane, each lane's data
# bits followed by its parity bits, so that the registers behind one lane's
# clock gates stand together. With parity above all the data, a lane's
# second-stage clock reached 55.8 ps of slew at TT against 60 (run F8).
proc bus_ports {block prefix} {
    set ports {}
    foreach bterm [$block getBTerms] {
        set name [string map {\\ {}} [$bterm getName]]
        if {![regexp "^${prefix}(\[a-z\]+)(\\\[(\[0-9\]+)\\\])?\$" $name -> base -> bit]} {
            continue
        }
        set bit [expr {$bit eq "" ? 0 : $bit}]
        if {[dict exists $::bus_lane_bits $base]} {
            set width [dict get $::bus_lane_bits $base]
            set key [list [expr {$bit / $width}] [lsearch [dict keys $::bus_lane_bits] $base] [expr {$bit % $width}]]
        } else {
            set key [list 1000000 0 $bit]
        }
        lappend ports [list $key $bterm]
    }
    set bterms {}
    foreach port [lsort -command compare_keys $ports] {
        lappend bterms [lindex $port 1]
    }
    return $bterms
}
proc compare_keys {a b} {
    foreach x [lindex $a 0] y [lindex $b 0] {
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return 0
}
set bus_inputs [bus_ports $block fmt_in_]
set bus_outputs [bus_ports $block fmt_out_]
set row_y0 [expr {$core_y0 + ceil(($bitmap_y - $core_y0) / $row_height - 1e-6) * $row_height}]
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $::pin_layer_horizontal]]
set track_offset [expr {double([lindex [$m4_grid getGridPatternY 0] 0]) / $dbu}]
set track_y0 [expr {ceil(($row_y0 - $track_offset) / $m4_pitch) * $m4_pitch + $track_offset}]
set spacing [expr {floor(($core_y1 - $track_y0) / $m4_pitch / [llength $bus_inputs]) * $m4_pitch}]
foreach input $bus_inputs output $bus_outputs index [lsearch -all $bus_inputs *] {
    set y [expr {$track_y0 + $index * $spacing + floor($spacing / $m4_pitch / 2) * $m4_pitch}]
    set pin_y($input) $y
    place_pin -pin_name [string map {\\ {}} [$input getName]] -layer $::pin_layer_horizontal -location [list 0 $y] \
        -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary
    place_pin -pin_name [string map {\\ {}} [$output getName]] -layer $::pin_layer_horizontal -location [list $die_x1 $y] \
        -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary
}
puts [format "Pins: %d bus bits on each side, %.3f um apart from y = %.3f um" [llength $bus_inputs] $spacing $track_y0]

# Pick a stronger cell of the same kind
proc stronger {master strength} {
    if {![regexp {^(.*x)([0-9]+)([a-z]*)(_ASAP7.*)$} [$master getName] -> prefix size flavour suffix]} {
        return $master
    }
    set best $master
    foreach candidate {1 2 3 4 5 6 8 10 11 12 13 16} {
        set other [[ord::get_db] findMaster "${prefix}${candidate}${flavour}${suffix}"]
        if {$other ne "NULL" && $candidate > $size} {
            set best $other
            if {$candidate >= $strength} {
                break
            }
        }
    }
    return $best
}

# Place the bus stages
# Each bit's first-stage register is the u_bus register that takes its
# fmt_in pin, and its second-stage register the one that drives its fmt_out
# pin, each through at most an inverter or a buffer. The first stage sits
# at the west edge in the row of its pin, followed by the cell that drives
# its wire east, and the second stage at the east edge in the row of its
# pin, so that every bit crosses straight.
set placed 0
set unplaced {}
set bus_wires {}
foreach input $bus_inputs output $bus_outputs {
    lassign [register_after [$input getNet]] first into_first
    lassign [register_before [$output getNet]] second out_of_second
    set next NULL
    set between {}
    if {$first ne "NULL"} {
        lassign [register_after [[single_output $first] getNet]] next between
    }
    if {$first eq "NULL" || $second eq "NULL" || $next ne $second || ![string match $::bus_pattern [$first getName]]} {
        lappend unplaced [string map {\\ {}} [$input getName]]
        continue
    }

    # Size and hold the wire's driver
    # Repair leaves a held net and its driver alone, so the driver is sized
    # here.
    set driver [expr {[llength $between] ? [lindex $between end] : $first}]
    $driver swapMaster [stronger [$driver getMaster] $::bus_driver_strength]
    lappend bus_wires [list $input $driver $second]

    set west [place_cells $block [concat $into_first [list $first] $between] $core_x0 $pin_y($input) 1]
    set east [place_cells $block [concat [list $second] $out_of_second] $core_x1 $pin_y($input) -1]
    if {!$west || !$east} {
        puts "Error: no room for the bus stages of [$input getName]"
        exit 1
    }
    incr placed 2
}
puts "Bus: $placed stage registers placed"
if {[llength $unplaced]} {
    puts "Bus: left to the placer, since logic stands between pin and register: $unplaced"
}

# Place the channel read logic
# Bit i of the pair OR takes rd_out[i] of both bitmaps across the channel,
# so it sits in the row of those two pins, centred in the channel, with the
# read register that it feeds within two more levels of logic.
proc read_slice {pins} {
    set front {}
    foreach iterm $pins {
        lappend front {*}[net_loads [$iterm getNet]]
    }
    set slice {}
    set register NULL
    for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
        set next {}
        foreach inst [lsort -unique $front] {
            if {$inst in $slice} {
                continue
            }
            lappend slice $inst
            if {[is_register [$inst getMaster]]} {
                set register $inst
            } else {
                lappend next {*}[net_loads [[single_output $inst] getNet]]
            }
        }
        set front $next
    }
    return [list $slice $register]
}
foreach {name left right} {c0 0 1 c1 2 3} {
    set x0 [expr {$core_x0 + ceil(($bitmap_x($left) + $bitmap_width + $::macro_halo - $core_x0) / $site_width - 1e-6) * $site_width}]
    set x1 [snap_down [expr {$bitmap_x($right) - $::macro_halo}] $core_x0 $site_width]
    set channel_span($name) [list $x0 $x1]
    set pins {}
    foreach macro [list [dict get $bitmaps $left] [dict get $bitmaps $right]] {
        foreach iterm [$macro getITerms] {
            if {[regexp {^rd_out\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
                dict lappend pins $bit $iterm
            }
        }
    }
    set slices {}
    set owner {}
    dict for {bit iterms} $pins {
        lassign [read_slice $iterms] slice register
        if {$register ne "NULL"} {
            dict set slices $bit $slice
            foreach inst $slice {
                dict lappend owner $inst $bit
            }
        }
    }
    set placed 0
    dict for {bit slice} $slices {
        set cells {}
        set width 0
        foreach inst $slice {
            if {[llength [dict get $owner $inst]] == 1} {
                lappend cells $inst
                incr width [placed_width [$inst getMaster]]
            }
        }
        set y [expr {double([[[lindex [dict get $pins $bit] 0] getBBox] yCenter]) / $dbu}]
        set x [expr {($x0 + $x1) / 2 - $width / 2.0 / $dbu}]
        if {[place_cells $block $cells $x $y 1]} {
            incr placed [llength $cells]
        }
    }

    # Place the write drivers beside their pins
    # The gate that drives each write data, address or control pin of the
    # two SRAMs alone sits in the row of that pin, against the macro's halo.
    # Placed outside, such drivers sent their nets over the macro row on M6
    # and broke the slew limit.
    set drivers 0
    foreach {index direction start} [list $left 1 $x0 $right -1 $x1] {
        foreach iterm [[dict get $bitmaps $index] getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            set driver NULL
            set sinks 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                } else {
                    incr sinks
                }
            }
            if {$driver eq "NULL" || $sinks != 1 || [llength [$net getBTerms]] || [is_register [$driver getMaster]] ||
                [$driver isFixed] || [$driver getPlacementStatus] eq "FIRM"} {
                continue
            }
            set y [expr {double([[$iterm getBBox] yCenter]) / $dbu}]
            if {[place_cells $block [list $driver] $start $y $direction]} {
                incr drivers
            }
        }
    }

    # Block the rest of the channel
    # The blockage is hard for global placement and made soft after it, so
    # that repair and hold buffers can still reach the macro pins. Global
    # placement ignores a soft blockage and fills a partial one to its
    # density, and legalization treats either kind as hard.
    odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($row_y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
    puts [format "Channel %s: (%.3f, %.3f) to (%.3f, %.3f), %d read slices, %d cells placed, %d write drivers" \
        $name $x0 $row_y0 $x1 $core_y1 [dict size $slices] $placed $drivers]
}

# Repeat the bus wires in their channel
# Each wire is split by one buffer in the channel row nearest its track,
# after the channel's own logic has taken its rows. The buffer adds no
# stage, and both halves are held, so that repair leaves them alone.
lassign $channel_span($::bus_repeater_channel) x0 x1
set repeater_master [[ord::get_db] findMaster $::bus_repeater_cell]
set centre [expr {($x0 + $x1) / 2}]
set repeaters 0
foreach wire $bus_wires {
    lassign $wire input driver second
    set west [[single_output $driver] getNet]
    set sink NULL
    foreach iterm [$west getITerms] {
        if {[$iterm getInst] eq $second && [$iterm isInputSignal]} {
            set sink $iterm
        }
    }
    set name bus_repeater_[string trim [regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} [$input getName]] _] _]
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set east [odb::dbNet_create $block ${name}_out]
    $sink disconnect
    $sink connect $east
    [$repeater findITerm A] connect $west
    [$repeater findITerm Y] connect $east
    $west setDoNotTouch 1
    $east setDoNotTouch 1

    set done 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
        set y [expr {$pin_y($input) + $step * $row_height}]
        if {[place_cells $block [list $repeater] $centre $y 1] || [place_cells $block [list $repeater] $centre $y -1]} {
            set done 1
            break
        }
    }
    if {!$done} {
        puts "Error: no room in channel $::bus_repeater_channel for $name"
        exit 1
    }
    incr repeaters
}
puts [format "Bus: %d wires repeated by %s in channel %s at x = %.3f um, both halves held" \
    $repeaters $::bus_repeater_cell $::bus_repeater_channel $centre]

# Place the other pins where release 1.0.1 has them
# A chip built around the block keeps its pins from release to release, so
# every pin but the bus takes its box from the committed list instead of
# the pin placer, which follows the cells and moved 207 pins when the
# netlist changed (run T3).
set placed_count [expr {2 * [llength $bus_inputs]}]
set list [open $::pin_list]
while {[gets $list line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
        puts "Error: pin $name of $::pin_list is not a port"
        exit 1
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
    incr placed_count
}
close $list
if {$placed_count != [llength [$block getBTerms]]} {
    puts "Error: [llength [$block getBTerms]] ports, $placed_count placed"
    exit 1
}
puts "Pins: $placed_count placed, [expr {$placed_count - 2 * [llength $bus_inputs]}] of them from $::pin_list"

# Set the routing layers
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_routing_layer-$::max_routing_layer

write_db [file join $::pnr_dir 2_1_floorplan.odb]
