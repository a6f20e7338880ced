# Clock gate fanout and clock arrivals

proc fail {reason} {
    puts "FAIL clock_gate_fanout $reason"
    exit 1
}

foreach name {DATABASE OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
if {![file isfile $::env(DATABASE)]} {
    fail "no database at $::env(DATABASE)"
}
set_thread_count 2

# Read the liberty files and parasitics when arrivals are asked for
set timed [expr {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""}]
if {$timed} {
    foreach lib $::env(LIBERTY) {
        if {![file isfile $lib]} {
            fail "no liberty file at $lib"
        }
        read_liberty $lib
    }
}
puts "clock_gate_fanout: reading $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$timed} {
    foreach name {SPEF SDC} {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
            fail "arrivals need $name"
        }
    }
    puts "clock_gate_fanout: reading $::env(SPEF)"
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    sta::worst_slack_cmd max
}

proc rise_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no timing pin $pin_name"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        fail "no clock arrival at $pin_name"
    }
    return [format %.2f [sta::time_sta_ui [$path arrival]]]
}

proc is_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc is_register {master} {
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Walk one branch down to its registers, macros and gates
# Dummy loads (clkload) have no output net, so the walk ends there by itself.
proc walk {start branch clock} {
    global out
    set pending [list $start]
    set registers 0
    set macros 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            if {[$master isBlock]} {
                puts $out "macro $name $branch $clock"
                incr macros
            } elseif {[is_gate $master]} {
                if {[$iterm getMTerm] ne [$master findMTerm CLK]} {
                    continue
                }
                puts $out "cell $name [$master getName] $branch $clock"
                lappend ::gates [list $inst $clock]
            } elseif {[is_register $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                puts $out "register $name [$master getName] $branch $clock"
                incr registers
            } elseif {[is_buffer $master]} {
                puts $out "cell $name [$master getName] $branch $clock"
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $registers $macros]
}

set out [open $::env(OUTPUT) w]
set gates {}

# Walk the free trees from the clock ports
set roots 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match *_clk $port] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    lassign [walk [$bterm getNet] free $port] registers macros
    puts "clock_gate_fanout: $port free tree, $registers registers, $macros macros"
    puts $out "root $port $registers $macros"
    incr roots
}
if {$roots == 0} {
    fail "no clock port found"
}

# Walk each gate's branch, gates behind gates included
for {set i 0} {$i < [llength $gates]} {incr i} {
    lassign [lindex $gates $i] inst clock
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        puts $out "gate [$inst getName] $clock 0 0"
        continue
    }
    lassign [walk $net [$inst getName] $clock] registers macros
    puts $out "gate [$inst getName] $clock $registers $macros"
}
puts "clock_gate_fanout: [llength $gates] clock gates"

# Trace each register tree's root back to its port
# The builder names the free register tree's root clkbuf_regs_0_CLOCK and
# balances it against the gated branches with delay buffers in front of it.
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_regs_0_(.+)$} [$inst getName] -> clock]} {
        continue
    }
    set chain [list $inst]
    set current $inst
    while {1} {
        set net [[$current findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer [$driver getMaster]]} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set current $driver
    }
    set names {}
    foreach cell $chain {
        lappend names [$cell getName]
    }
    puts $out "chain $clock $names"
    puts "clock_gate_fanout: $clock root chain of [llength $chain] buffers"
    if {$timed} {
        puts $out "chain_arrival $clock [rise_arrival [lindex $names 0]/A] [rise_arrival [lindex $names end]/Y]"
    }
}

# Clock arrival at every register and gate
if {$timed} {
    set pins 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_register $master] || [is_gate $master]} {
            puts $out "arrival [$inst getName] [rise_arrival [$inst getName]/CLK]"
            incr pins
        }
    }
    puts "clock_gate_fanout: $pins clock arrivals"
}

close $out
puts "clock_gate_fanout: wrote $::env(OUTPUT)"
