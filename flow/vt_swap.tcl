# Threshold voltage recovery

# Swap SLVT cells to their LVT twins where setup allows
# The routed repair leaves its setup margin, so a cell is swapped only where
# every path through it keeps vt_keep_slack at SS in the 900 MHz grade,
# well above that margin. Candidates start at vt_swap_slack, and swapped
# cells whose slack then falls under vt_keep_slack go back, a round at a
# time. The twins share the footprint and pins, so the routing stands.
set vt_swap_slack 120
set vt_keep_slack 60

foreach lib $::liberty(slow) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::sdc_file
read_spef [file join $::pnr_dir 5_3_eco.spef]

proc cell_slack {name} {
    set worst 1e30
    foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] eq "output"} {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set before [sta::worst_slack_cmd max]
set candidates {}
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {_SL$} $master {_L} twin]} {
        continue
    }
    incr slvt
    if {[on_clock_net $inst] || [[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    if {[cell_slack $name] >= $vt_swap_slack} {
        lappend candidates [list $name $master $twin]
    }
}
puts [format "Vt: %d SLVT cells, %d with %d ps of setup slack or more, worst slack %.1f ps" \
    $slvt [llength $candidates] $vt_swap_slack [expr {$before * 1e12}]]

# Swap the candidates
foreach entry $candidates {
    lassign $entry name master twin
    replace_cell $name $twin
}

# Return the cells that lost too much
# Slack read from pins after replace_cell was stale until a full update,
# and on run V1's trial it then showed no cell to return while the worst
# slack was -434 ps, so every round starts with a full timing update.
set swapped $candidates
for {set round 0} {$round < 8} {incr round} {
    sta::find_timing_cmd 1
    set kept {}
    set returned 0
    foreach entry $swapped {
        lassign $entry name master twin
        if {[cell_slack $name] < $vt_keep_slack} {
            replace_cell $name $master
            incr returned
        } else {
            lappend kept $entry
        }
    }
    set swapped $kept
    puts [format "Vt: round %d, %d cells returned to SLVT, %d swapped, worst slack %.1f ps" \
        $round $returned [llength $swapped] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$returned == 0} {
        break
    }
}
sta::find_timing_cmd 1
set after [sta::worst_slack_cmd max]
if {$after < min($before, $vt_keep_slack * 1e-12)} {
    puts [format "Error: the swaps left %.1f ps of setup slack, %.1f ps before them" \
        [expr {$after * 1e12}] [expr {$before * 1e12}]]
    exit 1
}
puts [format "Vt: %d of %d SLVT cells swapped to LVT, worst setup slack %.1f ps, %.1f ps before" \
    [llength $swapped] $slvt [expr {$after * 1e12}] [expr {$before * 1e12}]]
