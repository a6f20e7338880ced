# Clock tree reports

# Clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin_name clock corner} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        return 0.0
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Clock gate above a register clock pin, or "free"
proc gate_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return free
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return free
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return free
        }
    }
}

# Register arrivals of one clock and corner in ps, by pin name or by pin
proc register_arrivals {clock corner {key name}} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        if {[dict exists $corners $corner]} {
            if {$key eq "name"} {
                set pin [get_full_name $pin]
            }
            dict set found $pin [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return $found
}

# Distance in um from a clock pin to the driver of its net, and the driver
proc clock_sink_distance {iterm} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq ""} {
        return [list 0.0 ""]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    set driver_box [$driver getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$driver_box xMin] - [$driver_box xMax]) / 2.0) \
        + abs(([$box yMin] + [$box yMax] - [$driver_box yMin] - [$driver_box yMax]) / 2.0)) / $units}]
    return [list $distance $driver]
}

# Report the register farthest from its clock driver in each clock
proc report_farthest_registers {} {
    foreach clock {core_clk ctrl_clk fmt_clk} {
        set worst 0.0
        set worst_pin ""
        set worst_driver ""
        foreach pin [dict keys [register_arrivals $clock slow pin]] {
            lassign [clock_sink_distance [sta::sta_to_db_pin $pin]] distance driver
            if {$distance > $worst} {
                set worst $distance
                set worst_pin [get_full_name $pin]
                set worst_driver [$driver getName]
            }
        }
        puts [format "Clock %-8s farthest register %s, %.1f um from %s" $clock $worst_pin $worst $worst_driver]
    }
}

# Report insertion delay and skew of each clock
proc report_clock_tree {corner} {
    foreach clock {core_clk ctrl_clk fmt_clk} {
        set arrivals [dict values [register_arrivals $clock $corner]]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "Clock %-8s %s: %5d registers, mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps" \
            $clock $corner [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
}

# Report the mean arrival behind each clock gate against the free registers
proc report_gated_branches {clock corner {shown 8}} {
    set branches {}
    dict for {pin arrival} [register_arrivals $clock $corner pin] {
        dict lappend branches [gate_of [sta::sta_to_db_pin $pin]] $arrival
    }
    set all [concat {*}[dict values $branches]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set rows {}
    dict for {gate arrivals} $branches {
        set branch_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend rows [list $gate [llength $arrivals] [expr {$branch_mean - $mean}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    set rows [lsort -real -decreasing -index 2 [lsort -index 0 $rows]]
    set early 0
    set late 0
    foreach row $rows {
        if {[lindex $row 2] < -30} {
            incr early
        } elseif {[lindex $row 2] > 30} {
            incr late
        }
    }
    puts [format "Branches %s %s: %d, mean %.1f ps, %d over 30 ps late and %d over 30 ps early" \
        $clock $corner [llength $rows] $mean $late $early]
    foreach row [concat [lrange $rows 0 [expr {$shown - 1}]] [lrange $rows end-[expr {$shown - 1}] end]] {
        puts [format "  %-48s %5d registers, offset %7.1f ps, %.1f to %.1f ps" {*}$row]
    }
}

# Report the port registers against the mean arrival
# scan_en is held by case analysis in both modes, so its registers are left out.
proc report_port_registers {corner} {
    foreach clock {core_clk ctrl_clk fmt_clk} {
        set arrivals [register_arrivals $clock $corner]
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set worst 0.0
        set worst_pin ""
        set count 0
        foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
            if {[get_full_name $port] eq "scan_en"} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                set pins [get_fanout -from $port -flat -endpoints_only]
            } else {
                set pins [get_fanin -to $port -flat -startpoints_only]
            }
            foreach pin $pins {
                if {[get_property $pin is_port]} {
                    continue
                }
                set name [regsub {/[^/]+$} [get_full_name $pin] /CLK]
                if {![dict exists $arrivals $name]} {
                    continue
                }
                incr count
                set offset [expr {[dict get $arrivals $name] - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin $name
                }
            }
        }
        puts [format "Port registers %-8s %s: %d, worst %.1f ps from the mean at %s" \
            $clock $corner $count $worst $worst_pin]
    }
}
