# Cones of the changed registers

# Write the fan-in cone of every register that the patch changes, with the
# sinks of each net in it, and every spare cell with its tie net.
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set out [open $::env(CONE_FILE) w]

proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]
}

proc net_line {net} {
    set line "FANOUT [$net getName]"
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            append line " [[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        append line " PORT:[$bterm getName]"
    }
    return $line
}

proc inst_line {inst} {
    set location [$inst getLocation]
    set line "INST [$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
        append line " [[$iterm getMTerm] getName]:$direction:[$net getName]"
    }
    return $line
}

# Start from the changed registers
# A register matches by its name without the bit index.
set queue {}
foreach inst [$block getInsts] {
    set base [regsub {\[[0-9]+\]$} [string map {\\ ""} [$inst getName]] ""]
    if {$base in $::env(CHANGED_REGISTERS) && [sequential $inst]} {
        lappend queue $inst
        puts $out "TARGET [$inst getName]"
    }
}
puts "Cone dump: [llength $queue] changed registers"

# Walk back to registers, macros and ports
set seen [dict create]
set targets $queue
while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} {
        continue
    }
    dict set seen [$inst getName] 1
    puts $out [inst_line $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            puts $out [net_line $net]
            continue
        }
        if {[sequential $inst] && ([lsearch -exact $targets $inst] < 0 || [[$iterm getMTerm] getName] ne "D")} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend queue [$driver getInst]
            }
        }
    }
}
puts "Cone dump: [dict size $seen] cells in the cones"

# List the spare cells
# A spare's inputs sit on its cluster's tie net, so every spare also gives
# the tie cell's output net.
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    puts $out [inst_line $inst]
    puts $out "SPARE [$inst getName]"
    incr spares
}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                puts $out [net_line $net]
            }
        }
    }
}
puts "Cone dump: $spares spare and tie cells"

# Add the sinks of the register outputs
# The all-ones detects read the counters' inverted outputs.
foreach name [dict keys $seen] {
    set inst [$block findInst $name]
    if {![sequential $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
            puts $out [net_line $net]
            foreach sink [$net getITerms] {
                set cell [$sink getInst]
                if {[$sink isInputSignal] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]] && ![dict exists $seen [$cell getName]]} {
                    puts $out [inst_line $cell]
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            puts $out [net_line [$output getNet]]
                        }
                    }
                }
            }
        }
    }
}
close $out
