# Placed design with one bitmap write driver moved out of its channel

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the driver of u_bitmap0's wd_in[64]
set macro [$block findInst u_bitmap.u_bitmap0.u_sram]
set net [[$macro findITerm {wd_in[64]}] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}

# Move it to the south-west corner of the core
set core [$block getCoreArea]
$driver setPlacementStatus PLACED
$driver setLocation [expr {[$core xMin] + 2000}] [$core yMin]
puts "Moved [$driver getName] to the south-west corner"
write_db $::env(OUTPUT)
