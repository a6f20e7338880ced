# Supply grid share of the routing tracks

set limits {M5 none M6 0.35 M7 0.35}

proc finish {passed figure {reason ""}} {
    puts [string trim "[expr {$passed ? "PASS" : "FAIL"}] grid_share $figure $reason"]
    exit [expr {$passed ? 0 : 1}]
}

# Read the database
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {![file isfile $database]} {
    finish 0 none "no database at '$database', set DATABASE to an .odb file"
}
puts "grid_share: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# Collect the supply wires of each layer
set wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend wires [[$box getTechLayer] getName] $box
            }
        }
    }
}

set failures {}
set worst 0.0
dict for {name limit} $limits {
    set layer [$tech findLayer $name]
    set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
    if {$grid eq "NULL"} {
        finish 0 none "no $name tracks in the database"
    }

    # Take the tracks that cross the core in the preferred direction
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
        set across_low [$core yMin]
        set across_high [$core yMax]
        set along_low [$core xMin]
        set along_high [$core xMax]
    } else {
        set positions [$grid getGridX]
        set across_low [$core xMin]
        set across_high [$core xMax]
        set along_low [$core yMin]
        set along_high [$core yMax]
    }
    set tracks {}
    foreach position $positions {
        if {$position >= $across_low && $position <= $across_high} {
            lappend tracks $position
        }
    }
    if {[llength $tracks] == 0} {
        finish 0 none "no $name track crosses the core"
    }

    # Block every track that a minimum-width wire could not use beside a supply wire
    # The spacing is the layer's rule for the supply wire's width and run length.
    set half_width [expr {[$layer getWidth] / 2.0}]
    set blocked [dict create]
    set shapes 0
    foreach box [expr {[dict exists $wires $name] ? [dict get $wires $name] : {}}] {
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high start end
        } else {
            lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high start end
        }
        set start [expr {max($start, $along_low)}]
        set end [expr {min($end, $along_high)}]
        if {$end <= $start} {
            continue
        }
        incr shapes
        set spacing [$layer getSpacing [expr {$high - $low}] [expr {$end - $start}]]
        set reach [expr {$spacing + $half_width}]
        foreach track $tracks {
            if {$track > $low - $reach && $track < $high + $reach} {
                dict lappend blocked $track [list $start $end]
            }
        }
    }

    # Add up the blocked length of each track
    set blocked_length 0
    dict for {track spans} $blocked {
        set covered_end -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$end > $covered_end} {
                incr blocked_length [expr {$end - max($start, $covered_end)}]
                set covered_end $end
            }
        }
    }
    set share [expr {double($blocked_length) / ([llength $tracks] * double($along_high - $along_low))}]
    set line [format "grid_share: %s %4d tracks, %3d supply wires, %4d tracks touched, %5.1f%% of track length" \
        $name [llength $tracks] $shapes [dict size $blocked] [expr {100 * $share}]]

    # Compare with the limit
    if {$limit eq "none"} {
        puts "$line, no limit"
        continue
    }
    puts [format "%s, limit %.0f%%" $line [expr {100 * $limit}]]
    set worst [expr {max($worst, $share)}]
    if {$share > $limit} {
        lappend failures [format "%s %.1f%% over %.0f%%" $name [expr {100 * $share}] [expr {100 * $limit}]]
    }
}

set figure [format "%.1f%%" [expr {100 * $worst}]]
if {[llength $failures] > 0} {
    finish 0 $figure [join $failures ", "]
}
finish 1 $figure
