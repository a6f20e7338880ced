# Scan chain list

source [file join [file dirname [info script]] .. flow route_settings.tcl]

proc fail {reason} {
    puts "Error: scan chain list: $reason"
    exit 1
}

set database [file join $::pnr_dir 6_final.odb]
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
}
set output [file join $::view_dir ${::design}_scan_chains.txt]
if {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne ""} {
    set output $::env(OUTPUT)
}
if {![file isfile $database]} {
    fail "no database at $database"
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Tell a buffer or inverter by its single input and output
proc pass_through {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
            set output $iterm
        }
    }
    if {$inputs != 1 || $outputs != 1 || [[$inst getMaster] isBlock]} {
        return NULL
    }
    return $output
}

# Find the next scan input or scan output port from a net
# Repair may have put hold buffers or inverters into a scan connection, so
# the search passes through single-input cells and counts the inverters.
proc next_stop {net} {
    set found {}
    set queue [list [list $net 0]]
    for {set step 0} {$step < [llength $queue] && $step < 64} {incr step} {
        lassign [lindex $queue $step] net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain [$bterm getName]]]} {
                lappend found [list port [plain [$bterm getName]] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
                continue
            }
            set output [pass_through $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set inverting [string match INV* [[$inst getMaster] getName]]
            lappend queue [list [$output getNet] [expr {$inversions + $inverting}]]
        }
    }
    return $found
}

# Trace a register's clock to its port
# The trace passes clock gates on their CLK pin and buffers or inverters on
# their only input.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [plain [$bterm getName]]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[pass_through $inst] ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan ports
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> index]} {
        lappend scan_inputs [list $index $bterm]
    }
}
if {![llength $scan_inputs]} {
    fail "no scan_in ports"
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]

# Walk each chain from its scan input
set chains {}
set visited [dict create]
foreach item $scan_inputs {
    lassign $item index bterm
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "scan_in\[$index\] is not connected"
    }
    set registers {}
    set clocks {}
    set inversions 0
    while 1 {
        set stops [next_stop $net]
        if {[llength $stops] != 1} {
            fail "chain $index: [llength $stops] scan inputs or ports after [llength $registers] registers"
        }
        lassign [lindex $stops 0] kind target count
        incr inversions $count
        if {$kind eq "port"} {
            set scan_out $target
            break
        }
        set name [plain [$target getName]]
        if {[dict exists $visited $name]} {
            fail "chain $index: $name is reached twice"
        }
        dict set visited $name 1
        set clock [clock_port [[$target findITerm CLK] getNet]]
        if {$clock eq ""} {
            fail "chain $index: the clock of $name does not trace to a port"
        }
        lappend registers [list $name $clock]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        # Scan flops have QN only, so each one inverts
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $index: $name drives no scan net"
        }
    }
    if {[llength $clocks] != 1} {
        fail "chain $index: registers on [join $clocks {, }]"
    }
    lappend chains [list $index [plain [$bterm getName]] $scan_out [lindex $clocks 0] $inversions $registers]
    puts [format "Chain %2d: %-8s %4d registers, %s to %s, %s" $index [lindex $clocks 0] [llength $registers] \
        [plain [$bterm getName]] $scan_out [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
}

# Check that every scan flop is on a chain
set loose 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $visited [plain [$inst getName]]]} {
        incr loose
    }
}
if {$loose} {
    fail "$loose scan flops are on no chain"
}

# Write the list
set file [open $output w]
puts $file "# chain scan_in scan_out clock length polarity"
puts $file "# then each register from scan_in to scan_out"
foreach chain $chains {
    lassign $chain index scan_in scan_out clock inversions registers
    puts $file ""
    puts $file "chain $index $scan_in $scan_out $clock [llength $registers] [expr {$inversions % 2 ? "inverting" : "non-inverting"}]"
    set position 0
    foreach register $registers {
        incr position
        puts $file "  $position [lindex $register 0]"
    }
}
close $file
puts "Wrote [llength $chains] chains, [dict size $visited] registers, to $output"
