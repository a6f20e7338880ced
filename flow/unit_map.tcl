# Unit map of the final layout

source [file join [file dirname [info script]] pnr_settings.tcl]

set database [file join $::pnr_dir 6_final.odb]
set map_file [file join $::pnr_dir unit_map.txt]
puts "Unit map: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort instances into kinds
# Clock tree cells are the buffers and inverters whose input is on a clock
# net. Clock gates stay with their unit.
set units {u_equalizer u_tracker u_classifier u_bitmap u_dilate u_rle u_merge u_regs u_bus}
set top_instances {u_core_reset u_ctrl_reset u_fmt_reset}
set port_buffer_patterns {*_port_buffer scan_out_pin_buffer_*}
set instances [$block getInsts]
set nodes {}
set seeds {}
foreach inst $instances {
    set id [$inst getId]
    set name [$inst getName]
    set master [$inst getMaster]
    set unit($id) other
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        set kind($id) physical
        continue
    }
    if {[string match spare_* $name]} {
        set kind($id) spare
    } elseif {[$master isBlock]} {
        set kind($id) macro
    } elseif {[string match bus_repeater_* $name]} {
        set kind($id) repeater
    } else {
        set kind($id) logic
        foreach pattern $port_buffer_patterns {
            if {[string match $pattern $name]} {
                set kind($id) port
            }
        }
    }
    set registered 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set registered 1
        }
    }
    if {$registered && $kind($id) eq "logic" && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set kind($id) clock
    } elseif {$registered} {
        set sequential($id) 1
    }
    lappend nodes $inst

    # Take the unit from the hierarchical prefix
    set prefix [lindex [split $name .] 0]
    if {[string first . $name] > 0 && $prefix in $units} {
        set unit($id) $prefix
        lappend seeds $inst
    } elseif {[string first . $name] > 0 && $prefix in $top_instances} {
        set unit($id) top
        lappend seeds $inst
    }
}
puts "Unit map: [llength $nodes] cells and macros, [llength $seeds] named by their unit"

# Walk the nets breadth first
# The walk goes from a cell to the drivers of its inputs (back), to the
# loads of its outputs (forward) or both ways, and never along a clock net.
# A cell takes the unit of the start that reaches it first, so it goes to
# the nearest one, and ties go to the earlier start in database order. A
# backward walk stops at registers. With carry set, the walk also passes
# through cells that already have a unit and hands on that unit.
proc walk {starts direction skip_terms max_pins {carry 0}} {
    upvar unit unit kind kind sequential sequential
    set queue {}
    foreach inst $starts {
        set reached([$inst getId]) 1
        lappend queue $inst
    }
    set assigned 0
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set inst [lindex $queue $head]
        set from $unit([$inst getId])
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            if {[[$iterm getMTerm] getName] in $skip_terms || [info exists visited([$net getId])]} {
                continue
            }
            set io [$iterm getIoType]
            if {($direction eq "back" && $io ne "INPUT") || ($direction eq "forward" && $io ne "OUTPUT")} {
                continue
            }
            set visited([$net getId]) 1
            set pins [$net getITerms]
            if {[llength $pins] > $max_pins} {
                continue
            }
            foreach pin $pins {
                set io [$pin getIoType]
                if {($direction eq "back" && $io ne "OUTPUT") || ($direction eq "forward" && $io ne "INPUT")} {
                    continue
                }
                if {[[$pin getMTerm] getName] in $skip_terms} {
                    continue
                }
                set other [$pin getInst]
                set id [$other getId]
                if {[info exists reached($id)] || $kind($id) in {physical spare}} {
                    continue
                }
                if {$direction eq "back" && [info exists sequential($id)]} {
                    continue
                }
                if {$unit($id) eq "other"} {
                    set unit($id) $from
                    incr assigned
                } elseif {!$carry} {
                    continue
                }
                set reached($id) 1
                lappend queue $other
            }
        }
    }
    return $assigned
}

proc assigned_cells {cells {registers_only 0}} {
    upvar unit unit sequential sequential
    set found {}
    foreach inst $cells {
        set id [$inst getId]
        if {$unit($id) ne "other" && (!$registers_only || [info exists sequential($id)])} {
            lappend found $inst
        }
    }
    return $found
}

# Give logic the unit of the named registers that it feeds
# Scan pins are left out, since the chains join units that share no data.
set assigned [walk $seeds back {SI SE} 1000000]
puts "Unit map: $assigned cells assigned from their loads"

# Give the rest the unit of the nearest register that feeds them
# This reaches the registers named after a top-level net, such as the
# channel registers, and the logic in front of them.
set assigned [walk [assigned_cells $nodes 1] forward {SI SE} 1000000 1]
puts "Unit map: $assigned cells assigned from their drivers"

# Join the cells that are left to their neighbours
# Nets of more than 32 pins wait for the second round, because repair
# trees of reset and scan enable reach across the block.
set assigned [walk [assigned_cells $nodes] both {SI SE} 32]
puts "Unit map: $assigned cells assigned from their neighbours"
set assigned [walk [assigned_cells $nodes] both {} 1000000]
puts "Unit map: $assigned cells assigned through scan pins and large nets"

# Write the map
# Names lose their escapes, as a DEF reader gives them.
set channel [open $map_file w]
puts $channel "design [$block getName]"
foreach {key box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $key [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set lines {}
foreach inst $instances {
    set id [$inst getId]
    lappend lines "instance [string map {\\ {}} [$inst getName]] $kind($id) $unit($id)"
    dict incr count "$kind($id) $unit($id)"
}
puts $channel [join [lsort $lines] \n]
close $channel

# Report the counts
foreach key [lsort [dict keys $count]] {
    puts [format "Unit map: %-9s %-13s %6d" {*}$key [dict get $count $key]]
}
puts "Unit map written to $map_file"
