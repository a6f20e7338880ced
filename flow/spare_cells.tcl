# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Match a name against glob patterns
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Find the registers of each unit
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    dict for {unit setting} $::spare_units {
        set except [expr {[dict exists $setting except] ? [dict get $setting except] : {}}]
        if {[matches_any $name [dict get $setting registers]] && ![matches_any $name $except]} {
            lassign [$inst getLocation] x y
            dict lappend registers $unit [list $name $x $y]
        }
    }
}

# Build and place the clusters
# A unit's registers are sorted by x, then y, then name, and cut into equal
# groups, one a cluster. Each cluster goes to the median register of its
# group, in rows centred on it, and legalization settles it there.
set tie_master [[ord::get_db] findMaster $::spare_tie_cell]
set spare_count 0
set cluster_count 0
set spare_area 0
set held {}
dict for {unit setting} $::spare_units {
    set clusters [dict get $setting clusters]
    set members {}
    if {[dict exists $registers $unit]} {
        set members [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 0 [dict get $registers $unit]]]]
    }
    set count [llength $members]
    if {$count < $clusters} {
        puts "Error: unit $unit has $count registers for $clusters spare clusters"
        exit 1
    }

    for {set cluster 1} {$cluster <= $clusters} {incr cluster} {
        set first [expr {($cluster - 1) * $count / $clusters}]
        set last [expr {$cluster * $count / $clusters - 1}]
        lassign [lindex $members [expr {($first + $last) / 2}]] median spot_x spot_y
        set prefix spare_${unit}_$cluster

        # Create the tie cell and the gates
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low
        set cells [list $tie]
        foreach {cell number} [dict get $::spare_mixes [dict get $setting mix]] {
            set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::primary_vt]
            if {$master eq "NULL"} {
                puts "Error: no master ${cell}_ASAP7_75t_$::primary_vt for spare cells"
                exit 1
            }
            regexp {^([A-Z0-9]+)x} $cell -> kind
            for {set index 1} {$index <= $number} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                lappend cells $inst
                incr spare_count
            }
        }

        # Lay the cluster out in rows around the spot
        set row_y [expr {[$core yMin] + ($spot_y - [$core yMin]) / $row_height * $row_height}]
        set rows [expr {([llength $cells] + $::spare_cells_per_row - 1) / $::spare_cells_per_row}]
        for {set row 0} {$row < $rows} {incr row} {
            set line [lrange $cells [expr {$row * $::spare_cells_per_row}] [expr {($row + 1) * $::spare_cells_per_row - 1}]]
            set width 0
            foreach inst $line {
                incr width [[$inst getMaster] getWidth]
            }
            set x [expr {$spot_x - $width / 2}]
            set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
            set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
            set step [expr {($row + 1) / 2 * ($row % 2 ? 1 : -1)}]
            set y [expr {max([$core yMin], min([$core yMax] - $row_height, $row_y + $step * $row_height))}]
            foreach inst $line {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [[$inst getMaster] getWidth]
            }
        }

        # Add up the area and report the cluster
        foreach inst $cells {
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        lappend held $low {*}$cells
        incr cluster_count
        puts [format "Spare cells: %-18s %2d gates at (%.3f, %.3f), median of registers %d to %d of %d (%s)" \
            $prefix [expr {[llength $cells] - 1}] [expr {double($spot_x) / $dbu}] [expr {double($spot_y) / $dbu}] \
            $first $last $count $median]
    }
}
puts [format "Spare cells: %d gates and %d tie cells in %d clusters, %.2f um2" \
    $spare_count $cluster_count $cluster_count $spare_area]

# Connect the supplies, then hold the clusters
# global_connect skips a cell that is already held (ODB-0383), so the
# supplies are joined first. Repair must neither remove the unloaded gates
# nor buffer the tie nets, and only legalization may move them.
global_connect
foreach object $held {
    $object setDoNotTouch 1
}
