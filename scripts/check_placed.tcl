# Placed design check

source [file join [file dirname [info script]] .. flow pnr_settings.tcl]

set database [file join $::pnr_dir 3_4_detail_place.odb]
if {[info exists ::env(PLACED_DB)] && $::env(PLACED_DB) ne ""} {
    set database $::env(PLACED_DB)
}
puts "Checking $database"
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {name passed detail} {
    puts [format "%-16s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}
proc is_tap {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}
proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc name_of {object} {
    return [string map {\\ {}} [$object getName]]
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bitmaps {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $::bitmap_master && [regexp $::bitmap_pattern [$inst getName] -> index]} {
        dict set bitmaps $index $inst
    }
}

# Check the outline
# The die and core were fixed at RTL freeze and must not follow the netlist.
proc box_text {box dbu} {
    return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
proc box_equal {box expected dbu} {
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] target $expected {
        if {$value != round($target * $dbu)} {
            return 0
        }
    }
    return 1
}
result outline [expr {[box_equal $die $::die_area $dbu] && [box_equal $core $::core_area $dbu]}] \
    "die [box_text $die $dbu], core [box_text $core $dbu] um, fixed die $::die_area, core $::core_area"

# Check utilization
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
lassign $::utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core, band %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Check the macro halos
set halo [expr {round($::macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set ring [odb::Rect]
    $ring init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[overlaps $cell $ring]} {
            lappend intruders "[name_of $inst] by [name_of $macro]"
        }
    }
}
result halos [expr {[llength $intruders] == 0}] \
    "[llength $macros] macros, halo $::macro_halo um, [llength $intruders] cells inside [lrange $intruders 0 4]"

# Check the channels
# A channel holds its read logic (the cells on the bitmaps' read ports, the
# logic that follows them up to the read registers and the cells that drive
# that logic's other inputs), buffers, inverters and tap cells, and nothing
# else, apart from the gates that alone drive the bitmaps' write data,
# address and control pins. Every read register and every such write
# driver must be inside.
proc fanout_cells {iterm} {
    set cells {}
    if {[$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                lappend cells [$other getInst]
            }
        }
    }
    return $cells
}
proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}
foreach {name left right} {c0 0 1 c1 2 3} {
    if {![dict exists $bitmaps $left] || ![dict exists $bitmaps $right]} {
        result channel_$name 0 "bitmaps $left and $right not found"
        continue
    }
    set left_box [[dict get $bitmaps $left] getBBox]
    set right_box [[dict get $bitmaps $right] getBBox]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [$row_height dy]
    set bottom [expr {[$core yMin] + ([$left_box yMin] - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
    set channel [odb::Rect]
    $channel init [$left_box xMax] $bottom [$right_box xMin] [$core yMax]
    if {$name eq $::bus_repeater_channel} {
        set repeater_channel $channel
    }

    set logic {}
    set read_registers {}
    set front {}
    foreach macro [list [dict get $bitmaps $left] [dict get $bitmaps $right]] {
        foreach iterm [$macro getITerms] {
            if {[string match rd_out* [[$iterm getMTerm] getName]]} {
                lappend front {*}[fanout_cells $iterm]
            }
        }
    }
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach inst [lsort -unique $front] {
            if {[dict exists $logic $inst]} {
                continue
            }
            dict set logic $inst 1
            if {[is_register [$inst getMaster]]} {
                lappend read_registers $inst
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[$iterm isInputSignal] && ![is_register [$inst getMaster]]} {
                    foreach other [[$iterm getNet] getITerms] {
                        if {[$other isOutputSignal]} {
                            dict set logic [$other getInst] 1
                        }
                    }
                } elseif {[$iterm isOutputSignal] && ![is_register [$inst getMaster]]} {
                    lappend next {*}[fanout_cells $iterm]
                }
            }
        }
        set front $next
    }

    set write_drivers {}
    foreach macro [list [dict get $bitmaps $left] [dict get $bitmaps $right]] {
        foreach iterm [$macro getITerms] {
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
            if {$driver ne "NULL" && $sinks == 1 && ![is_register [$driver getMaster]]} {
                lappend write_drivers $driver
            }
        }
    }

    set counts {}
    set foreign {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || ![overlaps [$inst getBBox] $channel]} {
            continue
        }
        if {[is_tap $master]} {
            dict incr counts taps
        } elseif {[dict exists $logic $inst]} {
            dict incr counts read_logic
        } elseif {$inst in $write_drivers} {
            dict incr counts write_drivers
        } elseif {[is_buffer $master]} {
            dict incr counts buffers
        } else {
            lappend foreign [name_of $inst]
        }
    }
    set outside 0
    foreach inst [concat $read_registers $write_drivers] {
        if {![overlaps [$inst getBBox] $channel]} {
            incr outside
        }
    }
    result channel_$name [expr {[llength $foreign] == 0 && [llength $read_registers] > 0 && [llength $write_drivers] > 0 && $outside == 0}] \
        "[llength $read_registers] read registers and [llength $write_drivers] write drivers, $outside outside, [dict get $counts] foreign [llength $foreign] [lrange $foreign 0 4]"
}

# Check the bus repeaters
# Every held bus wire from the west column ends at a repeater in its
# channel, whose output alone reaches the second-stage register.
set bus_bits 0
foreach bterm [$block getBTerms] {
    if {[regexp {^fmt_out_(data|parity)} [$bterm getName]]} {
        incr bus_bits
    }
}
set repeated 0
set faults {}
foreach inst [$block getInsts] {
    if {![string match bus_repeater_* [$inst getName]]} {
        continue
    }
    incr repeated
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {![$input isDoNotTouch] || ![$output isDoNotTouch]} {
        lappend faults "[name_of $inst] not held"
    } elseif {[llength $loads] != 1 || ![is_register [[lindex $loads 0] getMaster]]} {
        lappend faults "[name_of $inst] does not drive one register"
    } elseif {![info exists repeater_channel] || ![overlaps [$inst getBBox] $repeater_channel]} {
        lappend faults "[name_of $inst] outside channel $::bus_repeater_channel"
    }
}
result bus_repeaters [expr {$bus_bits > 0 && $repeated == $bus_bits && [llength $faults] == 0}] \
    "$repeated repeaters of $bus_bits bus wires, [llength $faults] faults [lrange $faults 0 3]"

# Check the spare cells
# Each cluster of the settings holds its mix of gates and one tie-low cell,
# all held. Every gate input is on the output of its own cluster's tie
# cell, every gate output is free, and every cell lies within the stated
# distance of a register of its unit.
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Count the cells that the settings ask for
set expected {}
dict for {unit setting} $::spare_units {
    set clusters [dict get $setting clusters]
    dict incr expected [list $unit $::spare_tie_cell] $clusters
    foreach {cell number} [dict get $::spare_mixes [dict get $setting mix]] {
        dict incr expected [list $unit ${cell}_ASAP7_75t_$::primary_vt] [expr {$clusters * $number}]
    }
}

# Find the registers of each unit
set unit_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_register [$inst getMaster]] || ![$inst isPlaced]} {
        continue
    }
    set name [name_of $inst]
    dict for {unit setting} $::spare_units {
        set except [expr {[dict exists $setting except] ? [dict get $setting except] : {}}]
        if {[matches_any $name [dict get $setting registers]] && ![matches_any $name $except]} {
            set box [$inst getBBox]
            dict lappend unit_registers $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

# Check each spare and tie cell
set found {}
set spare_faults {}
set farthest 0
foreach inst [$block getInsts] {
    set name [name_of $inst]
    if {![string match spare_* $name]} {
        continue
    }
    set master [$inst getMaster]
    if {![regexp {^spare_([a-z]+)_([0-9]+)_} $name -> unit cluster] || ![dict exists $::spare_units $unit]} {
        lappend spare_faults "$name belongs to no unit"
        continue
    }
    dict incr found [list $unit [$master getName]]
    if {![$inst isDoNotTouch]} {
        lappend spare_faults "$name not held"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set driver NULL
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
            if {$driver eq "NULL" || [name_of $driver] ne "spare_${unit}_${cluster}_tie" ||
                [[$driver getMaster] getName] ne $::spare_tie_cell} {
                lappend spare_faults "$name [[$iterm getMTerm] getName] not tied"
            }
        } elseif {[$iterm isOutputSignal] && [$master getName] ne $::spare_tie_cell} {
            if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
                lappend spare_faults "$name [[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
    if {![$inst isPlaced] || ![dict exists $unit_registers $unit]} {
        lappend spare_faults "$name unplaced or its unit has no registers"
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach point [dict get $unit_registers $unit] {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set nearest [expr {double($nearest) / $dbu}]
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $::spare_max_distance} {
        lappend spare_faults [format "%s %.1f um from the registers of %s" $name $nearest $unit]
    }
}

# Compare the counts by unit and master
set miscounted {}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : 0}]
    set have [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
    if {$want != $have} {
        lappend miscounted "[lindex $key 0] [lindex $key 1] $have of $want"
    }
}
set spare_total 0
set expected_total 0
dict for {key count} $found {
    incr spare_total $count
}
dict for {key count} $expected {
    incr expected_total $count
}
result spare_cells [expr {[llength $miscounted] == 0 && [llength $spare_faults] == 0}] \
    [format "%d of %d spare and tie cells, %d counts off %s, farthest %.1f um from its unit's registers (limit %.1f), %d faults %s" \
        $spare_total $expected_total [llength $miscounted] [lrange $miscounted 0 3] $farthest $::spare_max_distance \
        [llength $spare_faults] [lrange $spare_faults 0 3]]

# Check the pin sides
# The bus and its neighbours split each side edge at the bitmap row.
set split [$core yMax]
dict for {index inst} $bitmaps {
    set split [expr {min($split, [[$inst getBBox] yMin])}]
}
set south_width [expr {$::south_centre_share * [$core dx]}]
set south_x0 [expr {[$core xMin] + ([$core dx] - $south_width) / 2}]
set misplaced {}
set unmatched {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [name_of $bterm]
    set expected ""
    foreach {pattern side} $::pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} {
        lappend unmatched $name
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    switch [lindex $expected 0] {
        west  {set edge [expr {[$box xMin] == [$die xMin]}]}
        east  {set edge [expr {[$box xMax] == [$die xMax]}]}
        south {set edge [expr {[$box yMin] == [$die yMin]}]}
    }
    switch [lindex $expected 1] {
        upper  {set part [expr {$y >= $split}]}
        lower  {set part [expr {$y < $split}]}
        centre {set part [expr {$x >= $south_x0 && $x <= $south_x0 + $south_width}]}
    }
    if {!$edge || !$part} {
        lappend misplaced "$name not on $expected"
    }
    incr checked
}
result pins [expr {[llength $misplaced] + [llength $unmatched] == 0}] \
    "$checked ports, [llength $misplaced] off their side [lrange $misplaced 0 4], [llength $unmatched] without a side [lrange $unmatched 0 4]"

# Check the pins against the list of release 1.0.1
set dbu [$block getDbUnitsPerMicron]
set moved {}
set listed 0
set list [open $::pin_list]
while {[gets $list line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name layer x0 y0 x1 y1
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        lappend moved "$name missing"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set wanted [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    if {$placed ne $wanted} {
        lappend moved "$name at $placed"
    }
}
close $list
result pin_list [expr {$listed > 0 && [llength $moved] == 0}] \
    "$listed pins of [file tail $::pin_list], [llength $moved] moved [lrange $moved 0 3]"

# Check the macro orientations and grid
set grid [$tech getManufacturingGrid]
set wrong {}
foreach inst $macros {
    set expected R0
    if {[[$inst getMaster] getName] eq $::bitmap_master && [regexp $::bitmap_pattern [$inst getName] -> index] && $index in $::mirrored_bitmaps} {
        set expected MY
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    if {[$inst getOrient] ne $expected} {
        lappend wrong "[name_of $inst] [$inst getOrient], not $expected"
    }
    if {$x % $grid || $y % $grid} {
        lappend wrong "[name_of $inst] off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend wrong "[name_of $inst] outside the core"
    }
    if {![$inst isFixed]} {
        lappend wrong "[name_of $inst] not fixed"
    }
}
result macros [expr {[llength $macros] == 7 && [llength $wrong] == 0}] \
    "[llength $macros] macros, bitmaps $::mirrored_bitmaps mirrored, [llength $wrong] faults [lrange $wrong 0 3]"

# Trace the scan chains
# Each chain runs from a scan_in port through SI pins to a scan_out port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [name_of $bterm]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}
# Follow a net through buffers and inverters
# It returns the scan inputs and scan_out ports that the net reaches.
proc scan_loads {net} {
    set inputs {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [name_of $bterm]]} {
                    lappend ports [name_of $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend inputs $inst
                } elseif {[is_buffer [$inst getMaster]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [list $inputs $ports]
}
set chain_faults {}
set chain_count 0
set lengths {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [name_of $bterm]]} {
        continue
    }
    set flops {}
    lassign [scan_loads [$bterm getNet]] inputs ports
    while {[llength $inputs] == 1 && [llength $ports] == 0 && [llength $flops] <= [dict size $scan_flops]} {
        set flop [lindex $inputs 0]
        lappend flops $flop
        lassign [scan_loads [[$flop findITerm QN] getNet]] inputs ports
    }
    if {[llength $inputs] + [llength $ports] != 1} {
        lappend chain_faults "[name_of $bterm] branches or stops after [llength $flops] flops"
    }
    if {[llength $flops] == 0} {
        lappend chain_faults "[name_of $bterm] drives no scan flop"
        continue
    }
    incr chain_count
    lappend lengths [llength $flops]
    set domains {}
    foreach flop $flops {
        dict incr scan_flops $flop
        dict set domains [clock_port [[$flop findITerm CLK] getNet]] 1
    }
    if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ni $::clock_ports} {
        lappend chain_faults "[name_of $bterm] spans clocks [dict keys $domains]"
    }
    if {[llength $flops] > $::max_chain_length} {
        lappend chain_faults "[name_of $bterm] holds [llength $flops] flops"
    }
    if {[string match $::synchronizer_first_stage [[lindex $flops end] getName]]} {
        lappend chain_faults "[name_of $bterm] ends on [name_of [lindex $flops end]]"
    }
}
set missing 0
set repeated 0
dict for {flop count} $scan_flops {
    if {$count == 0} {
        incr missing
    } elseif {$count > 1} {
        incr repeated
    }
}
if {$missing || $repeated} {
    lappend chain_faults "$missing scan flops in no chain, $repeated in more than one"
}
result scan_chains [expr {[llength $chain_faults] == 0 && $chain_count == $::scan_chain_count}] \
    "$chain_count chains of [lsort -integer $lengths] flops, [dict size $scan_flops] scan flops, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

# Check the routing layers
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set above {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $::max_routing_layer] getRoutingLevel]} {
        lappend above [$layer getName]
    }
}
set range "[expr {$min_layer eq "NULL" ? "none" : [$min_layer getName]}] to [expr {$max_layer eq "NULL" ? "none" : [$max_layer getName]}]"
result routing_layers [expr {$range eq "$::min_routing_layer to $::max_routing_layer" && [llength $above] == 0}] \
    "signals on $range, layers above $::max_routing_layer in the technology: [expr {[llength $above] ? $above : "none"}]"

if {$failures} {
    puts "Placed check: $failures failed"
    exit 1
}
puts "Placed check: all passed"
