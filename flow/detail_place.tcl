# Repair and detailed placement

source [file join [file dirname [info script]] pnr_settings.tcl]
set_thread_count $::threads
foreach lib $::liberty(slow) {
    read_liberty $lib
}
read_db [file join $::pnr_dir 3_3_scan_stitch.odb]

# Read the constraints with scan_en free
# Repair then buffers the scan enable net and sees the shift paths too.
set ::scan_enable_free 1
read_sdc $::sdc_file
source $::rc_tcl
set_dont_use $::dont_use

set block [ord::get_db_block]

# Legalize
# Repair buffers inside a channel join its fence, and those that land on a
# macro need the wider search to reach a row.
proc legalize {block} {
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
            }
        }
    }
    detailed_placement -max_displacement $::max_displacement
}

# Mirror cells where it shortens their nets
# optimize_mirroring breaks ties between nets of equal length by their heap
# address, so its result changed from one run to the next. This pass visits
# the cells in database order, measures nets by their pins alone and keeps a
# flip only if it shortens the cell's nets, so it repeats exactly.
proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc total_length {block} {
    set total 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            incr total [net_length $net]
        }
    }
    return $total
}

proc mirror_cells {block} {
    set flipped_orient {R0 MY MY R0 MX R180 R180 MX}
    set flipped 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getITermCount] + [$net getBTermCount] <= $::mirror_max_pins} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} {
            continue
        }
        set before 0
        foreach net $nets {
            incr before [net_length $net]
        }
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set orient [$inst getOrient]
        $inst setOrient [dict get $flipped_orient $orient]
        $inst setLocation $x $y
        set after 0
        foreach net $nets {
            incr after [net_length $net]
        }
        if {$after < $before} {
            incr flipped
        } else {
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }
    return $flipped
}

# Buffer inputs that drive cells directly
# Every switching port needs a buffer of its own at the pin; the reset pins
# and some scan inputs reach their registers without one.
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::clock_ports || $net eq "NULL"} {
        continue
    }
    set direct {}
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend direct $iterm
        }
    }
    if {[llength $direct] == 0} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]_port_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $direct {
        $iterm disconnect
        $iterm connect $output_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "Ports: $buffered inputs given a buffer at the pin"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
legalize $block

# Repair again after legalization
# Buffers moved off the macros lengthen a few nets across the macro row, so
# a second pass repairs those.
estimate_parasitics -placement
repair_design
legalize $block

# Mirror in two passes
puts [format "Mirroring: wire length %.1f um before" [expr {double([total_length $block]) / [$block getDbUnitsPerMicron]}]]
foreach pass {1 2} {
    set flipped [mirror_cells $block]
    puts [format "Mirroring: pass %d flipped %d cells, wire length %.1f um" $pass $flipped [expr {double([total_length $block]) / [$block getDbUnitsPerMicron]}]]
}
check_placement -verbose

# Check the supply connections
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Report placed timing
# The report holds scan_en low, as the functional mode does.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
puts [format "Electrical: %d slew, %d capacitance and %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_tns -digits 1
report_wns -digits 1
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach delay {max min} {
        set worst [get_property [find_timing_paths -path_delay $delay -path_group $name] slack]
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
            incr failing
        }
        puts [format "Timing %-8s %s: worst slack %8.1f ps, TNS %10.1f ps, %d failing endpoints" $name $delay $worst $total $failing]
    }
}
report_design_area

write_db [file join $::pnr_dir 3_4_detail_place.odb]
write_def [file join $::pnr_dir 3_4_detail_place.def]
