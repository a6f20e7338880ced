# Every RVT cell swapped for its SLVT twin

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Swap each cell whose SLVT twin exists
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name {_SL} twin_name]} {
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "Swapped $swapped RVT cells for SLVT"
write_db $::env(OUTPUT)
