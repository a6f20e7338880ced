# Placed design with the die grown by eight sites to the east

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Widen the die
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + 432}] [$die yMax]
$block setDieArea $grown
puts "Die widened by 0.432 um"
write_db $::env(OUTPUT)
