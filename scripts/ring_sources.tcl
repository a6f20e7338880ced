# Ring feed points for the IR check

# The sign-off configuration feeds VDD and VSS only at the core ring, at
# points about 10 um apart on its four sides. The points follow the ring,
# which moves with the outline, so this script derives them from the
# database and compares them with the [power] table of the configuration.
# With RING_SOURCES_WRITE=1 it writes the table instead.

set database $::env(DATABASE)
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "signoff/makatite_mds.toml"}]
set write [expr {[info exists ::env(RING_SOURCES_WRITE)] && $::env(RING_SOURCES_WRITE) eq "1"}]
set point_pitch 10.0

puts "ring_sources: reading $database"
if {![file exists $database] || ![file exists $config]} {
    puts "FAIL ring_sources none $database or $config is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find each net's ring
# A ring segment is a special wire on M6 or M7 that lies outside the core
# area and runs along most of its side.
proc ring_points {block net_name point_pitch} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    set sides {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            set x0 [$wire xMin]
            set y0 [$wire yMin]
            set x1 [$wire xMax]
            set y1 [$wire yMax]
            if {$layer eq "M6" && $x1 - $x0 > 0.8 * [$core dx] && ($y1 <= [$core yMin] || $y0 >= [$core yMax])} {
                dict set sides [expr {$y1 <= [$core yMin] ? "south" : "north"}] [list M6 $x0 $x1 [expr {($y0 + $y1) / 2}]]
            }
            if {$layer eq "M7" && $y1 - $y0 > 0.8 * [$core dy] && ($x1 <= [$core xMin] || $x0 >= [$core xMax])} {
                dict set sides [expr {$x1 <= [$core xMin] ? "west" : "east"}] [list M7 $y0 $y1 [expr {($x0 + $x1) / 2}]]
            }
        }
    }
    set points {}
    foreach side {south north west east} {
        if {![dict exists $sides $side]} {
            return {}
        }
        lassign [dict get $sides $side] layer low high across
        set low [expr {double($low) / $dbu + 1.0}]
        set high [expr {double($high) / $dbu - 1.0}]
        set count [expr {int(floor(($high - $low) / $point_pitch)) + 1}]
        set step [expr {($high - $low) / ($count - 1)}]
        for {set index 0} {$index < $count} {incr index} {
            set along [format %.3f [expr {$low + $index * $step}]]
            set fixed [format %.3f [expr {double($across) / $dbu}]]
            if {$layer eq "M6"} {
                lappend points [list $layer $along $fixed]
            } else {
                lappend points [list $layer $fixed $along]
            }
        }
    }
    return $points
}

# Format the table as TOML
proc toml_table {net_name points} {
    set text "sources.$net_name = \[\n"
    set items {}
    foreach point $points {
        lassign $point layer x y
        lappend items [format {["%s", %s, %s]} $layer [expr {$x + 0}] [expr {$y + 0}]]
    }
    for {set index 0} {$index < [llength $items]} {incr index 4} {
        append text "    [join [lrange $items $index [expr {$index + 3}]] {, }],\n"
    }
    append text "\]\n"
    return $text
}

# Read the configuration's table
set handle [open $config]
set text [read $handle]
close $handle

set failed 0
set total 0
set matched 0
foreach net_name {VDD VSS} {
    set points [ring_points $block $net_name $point_pitch]
    if {[llength $points] == 0} {
        puts "FAIL ring_sources none no complete M6 and M7 ring for $net_name"
        exit 1
    }
    puts "ring_sources: $net_name ring gives [llength $points] points"
    set pattern "sources\\.$net_name = \\\[\n(\[^\]\]|\\\]\[^\n\])*\\\]\n"
    if {![regexp $pattern $text table]} {
        puts "FAIL ring_sources none $config has no sources.$net_name table"
        exit 1
    }
    set expected [toml_table $net_name $points]
    if {$write} {
        set start [string first $table $text]
        set text [string replace $text $start [expr {$start + [string length $table] - 1}] $expected]
        continue
    }
    set given {}
    foreach {- layer x y} [regexp -all -inline {\["(M[0-9])", ([-0-9.]+), ([-0-9.]+)\]} $table] {
        lappend given [list $layer $x $y]
    }
    if {[llength $given] != [llength $points]} {
        puts "ring_sources: $net_name has [llength $given] points in $config, the ring gives [llength $points]"
        set failed 1
        incr total [llength $points]
        continue
    }
    foreach point $points other $given {
        incr total
        lassign $point layer x y
        lassign $other given_layer given_x given_y
        if {$layer ne $given_layer || abs($x - $given_x) > 0.01 || abs($y - $given_y) > 0.01} {
            puts "ring_sources: $net_name point ($given_layer, $given_x, $given_y) is off the ring, expected ($layer, $x, $y)"
            set failed 1
        } else {
            incr matched
        }
    }
}

if {$write} {
    set handle [open $config w]
    puts -nonewline $handle $text
    close $handle
    puts "PASS ring_sources written feed points into $config"
} elseif {$failed} {
    puts "FAIL ring_sources $matched/$total feed points of $config on the ring, run make ring-sources"
    exit 1
} else {
    puts "PASS ring_sources $matched/$total feed points of $config on the ring"
}
