# M6 and M7 straps of twice their width

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Add a second strap of the same width beside every M6 and M7 strap
set added 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M6 M7} || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set width [expr {[$box yMax] - [$box yMin]}]
                odb::dbSBox_create $swire $layer [$box xMin] [expr {[$box yMin] - $width}] [$box xMax] [$box yMin] STRIPE
            } else {
                set width [expr {[$box xMax] - [$box xMin]}]
                odb::dbSBox_create $swire $layer [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax] STRIPE
            }
            incr added
        }
    }
}
puts "Added $added straps on M6 and M7"
write_db $::env(OUTPUT)
