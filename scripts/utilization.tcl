# Core utilization

set band {0.46 0.55}

proc finish {passed figure {reason ""}} {
    puts [string trim "[expr {$passed ? "PASS" : "FAIL"}] utilization $figure $reason"]
    exit [expr {$passed ? 0 : 1}]
}

# Read the database
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {![file isfile $database]} {
    finish 0 none "no database at '$database', set DATABASE to an .odb file"
}
puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    finish 0 none "the database has no core area"
}

# Add up cells, taps and macros
# Fill and decap cells (CORE SPACER) only take the space that is left.
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict set area taps [expr {[dict get $area taps] + $cell_area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        dict set area cells [expr {[dict get $area cells] + $cell_area}]
    }
}
dict for {kind value} $area {
    puts [format "utilization: %-6s %9.1f um2" $kind $value]
}
puts [format "utilization: core   %9.1f um2 (%.2f x %.2f um)" $core_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# Compare with the band
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {$used / $core_area}]
set figure [format "%.1f%%" [expr {100 * $utilization}]]
lassign $band low high
if {$utilization < $low || $utilization > $high} {
    finish 0 $figure [format "outside the band of %.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]]
}
finish 1 $figure
