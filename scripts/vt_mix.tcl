# SLVT share of the placed cells

set limit 0.32

proc finish {passed figure {reason ""}} {
    puts [string trim "[expr {$passed ? "PASS" : "FAIL"}] vt_mix $figure $reason"]
    exit [expr {$passed ? 0 : 1}]
}

# Read the database
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {![file isfile $database]} {
    finish 0 none "no database at '$database', set DATABASE to an .odb file"
}
puts "vt_mix: reading $database"
read_db $database
set block [ord::get_db_block]

# Count the placed standard cells by threshold voltage
# Fill, decap (CORE SPACER) and tap (CORE WELLTAP) cells carry no logic.
set count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} {
        continue
    }
    if {![regexp {_(L|R|SL)$} [$master getName] -> vt]} {
        finish 0 none "cell [$master getName] has no threshold voltage suffix"
    }
    dict incr count $vt
}
set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {$total == 0} {
    finish 0 none "no placed standard cells"
}
dict for {vt cells} $count {
    puts [format "vt_mix: %-2s %6d cells  %5.1f%%" $vt $cells [expr {100.0 * $cells / $total}]]
}

# Compare the SLVT share with the limit
set share [expr {double([dict get $count SL]) / $total}]
set figure [format "%.1f%%" [expr {100 * $share}]]
if {$share > $limit} {
    finish 0 $figure [format "SLVT over %.0f%% of %d cells" [expr {100 * $limit}] $total]
}
finish 1 $figure
