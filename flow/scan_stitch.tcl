# Scan chain stitching

source [file join [file dirname [info script]] pnr_settings.tcl]
set_thread_count $::threads
read_db [file join $::pnr_dir 3_2_global_place.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_on {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Trace each scan flop's clock to its port
# The trace passes clock gates on their CLK pin and buffers or inverters
# on their only input.
proc clock_source {net} {
    global clock_of_net
    set start [$net getName]
    if {[info exists clock_of_net($start)]} {
        return $clock_of_net($start)
    }
    set source ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set port [port_on $net]
        if {$port ne ""} {
            set source $port
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    set clock_of_net($start) $source
    return $source
}

set flops {}
foreach domain $::clock_ports {
    dict set flops $domain {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ni $::clock_ports} {
        puts "Error: [$inst getName] is clocked from '$domain', not from a clock port"
        exit 1
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Share the chains among the domains
# Each domain gets chains in proportion to its flops, at least enough to
# keep every chain within the length limit.
set total 0
dict for {domain members} $flops {
    incr total [llength $members]
}
set assigned 0
dict for {domain members} $flops {
    set count [llength $members]
    set ideal($domain) [expr {double($::scan_chain_count) * $count / $total}]
    set least($domain) [expr {max(1, int(ceil(double($count) / $::max_chain_length)))}]
    set chains($domain) [expr {max($least($domain), int(floor($ideal($domain))))}]
    incr assigned $chains($domain)
}
while {$assigned != $::scan_chain_count} {
    set best ""
    dict for {domain members} $flops {
        set gap [expr {$ideal($domain) - $chains($domain)}]
        if {$assigned < $::scan_chain_count} {
            if {$best eq "" || $gap > $best_gap} {
                set best $domain
                set best_gap $gap
            }
        } elseif {$chains($domain) > $least($domain) && ($best eq "" || $gap < $best_gap)} {
            set best $domain
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        puts "Error: $total flops do not fit $::scan_chain_count chains of $::max_chain_length"
        exit 1
    }
    incr chains($best) [expr {$assigned < $::scan_chain_count ? 1 : -1}]
    incr assigned [expr {$assigned < $::scan_chain_count ? 1 : -1}]
}

# Order each chain by location
# A domain is cut into vertical strips of equal flop count, one a chain,
# and each strip is walked up and down in columns.
set chain_list {}
dict for {domain members} $flops {
    set members [lsort -real -index 1 $members]
    set count [llength $members]
    for {set chain 0} {$chain < $chains($domain)} {incr chain} {
        set first [expr {$chain * $count / $chains($domain)}]
        set last [expr {($chain + 1) * $count / $chains($domain) - 1}]
        set strip [lrange $members $first $last]
        set x0 [lindex $strip 0 1]
        set keyed {}
        foreach member $strip {
            lassign $member inst x y
            set column [expr {int(($x - $x0) / $::scan_column_width)}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $key $inst]
        }
        set order {}
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }

        # Put each synchronizer's first stage just before its second stage
        # Its output then carries no long scan wire, and no chain ends on it.
        foreach inst $order {
            if {![string match $::synchronizer_first_stage [$inst getName]]} {
                continue
            }
            set second [$block findInst [string map {stage1_n stage2_n} [$inst getName]]]
            if {$second in $order} {
                set order [lsearch -all -inline -exact -not $order $inst]
                set order [linsert $order [lsearch -exact $order $second] $inst]
            }
        }

        # Keep synchronizer first stages and early reset registers off the ends
        # A chain's first and last flops are port registers, which sign-off
        # holds within 5% of the period of the mean clock arrival, and the
        # early reset registers are clocked with the clock gates, about 75 ps
        # ahead at SS (build B2 ended chain 13 on u_core_reset.stage2_n). The
        # nearest other flop moves to the end instead, so a first stage stays
        # just before its second stage.
        set inner {}
        foreach inst $order {
            set name [$inst getName]
            if {[string match $::synchronizer_first_stage $name] || $name in $::early_reset_registers} {
                lappend inner $inst
            }
        }
        while {[lindex $order end] in $inner} {
            for {set index [expr {[llength $order] - 1}]} {[lindex $order $index] in $inner} {incr index -1} {}
            set moved [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $moved]]
        }
        while {[lindex $order 0] in $inner} {
            for {set index 0} {[lindex $order $index] in $inner} {incr index} {}
            set moved [lindex $order $index]
            set order [concat [list $moved] [lreplace $order $index $index]]
        }
        lappend chain_list [list $domain $order]
    }
}

# Pair chains and ports from west to east
# Port names are compared without the escapes that a split bus carries.
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [string map {\\ {}} [$bterm getName]] $bterm
}
set indices {}
for {set i 0} {$i < $::scan_chain_count} {incr i} {
    if {![dict exists $ports "scan_in\[$i\]"] || ![dict exists $ports "scan_out\[$i\]"]} {
        puts "Error: scan port $i not found"
        exit 1
    }
    set pin [lindex [[dict get $ports "scan_in\[$i\]"] getBPins] 0]
    lappend indices [list $i [[$pin getBBox] xMin]]
}
set indices [lsort -integer -index 1 $indices]
set keyed {}
foreach chain $chain_list {
    lassign [[lindex $chain 1 0] getLocation] x y
    lappend keyed [list $x $chain]
}
set chain_list {}
foreach item [lsort -integer -index 0 $keyed] {
    lappend chain_list [lindex $item 1]
}

# Stitch the chains
set buffer [[ord::get_db] findMaster $::buffer_cell]
set report [open [file join $::pnr_dir scan_chains.txt] w]
puts $report "chain domain flops scan_in first last scan_out"
foreach chain $chain_list port $indices {
    lassign $chain domain order
    set index [lindex $port 0]
    set scan_in [dict get $ports "scan_in\[$index\]"]
    set scan_out [dict get $ports "scan_out\[$index\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # Drive scan_out through a buffer beside the last flop
    # The port's wire to the south edge must not load the functional net.
    set last [lindex $order end]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_$index"]
    $scan_out connect $port_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $port_net
    $driver setLocation {*}[$last getLocation]
    $driver setPlacementStatus PLACED

    # Buffer scan_out again at its pin
    # A chain can end up to 150 um from the south edge. Left on the port net,
    # that wire is a lumped load in the timing model, whose clock-to-output
    # then came out 7% later than flat timing at FF (run F7's database).
    set pin_buffer [odb::dbInst_create $block $buffer "scan_out_pin_buffer_$index"]
    set pin_net [odb::dbNet_create $block "scan_out_${index}_pin"]
    $scan_out disconnect
    $scan_out connect $pin_net
    [$pin_buffer findITerm A] connect $port_net
    [$pin_buffer findITerm Y] connect $pin_net
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    $pin_buffer setLocation [$box xMin] [$box yMin]
    $pin_buffer setPlacementStatus PLACED

    puts $report "$index $domain [llength $order] [$scan_in getName] [[lindex $order 0] getName] [$last getName] [$scan_out getName]"
    puts [format "Chain %2d: %-8s %4d flops, scan_in\[%d\] to scan_out\[%d\]" $index $domain [llength $order] $index $index]
}
close $report

global_connect

write_db [file join $::pnr_dir 3_3_scan_stitch.odb]
