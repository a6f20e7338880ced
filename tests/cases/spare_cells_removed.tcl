# Placed design with spare cells removed, untied and moved

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Remove two gates of a counter cluster
# The cells and their tie net are released for the change, and the net is
# held again.
set low [$block findNet spare_counters_4_low]
$low setDoNotTouch 0
foreach name {spare_counters_4_nand4_3 spare_counters_4_nor4_1} {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    puts "Removed $name"
}
$low setDoNotTouch 1

# Untie one input of a register cluster gate
set inst [$block findInst spare_regs_2_nor2_1]
set low [$block findNet spare_regs_2_low]
$inst setDoNotTouch 0
$low setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
$low setDoNotTouch 1
puts "Disconnected B of spare_regs_2_nor2_1"

# Move one merge cluster gate to the south-west corner
set inst [$block findInst spare_merge_1_inv_1]
set core [$block getCoreArea]
$inst setLocation [expr {[$core xMin] + 2000}] [$core yMin]
puts "Moved spare_merge_1_inv_1 to the south-west corner"

write_db $::env(OUTPUT)
