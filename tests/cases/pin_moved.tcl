# Placed design with one pin moved along its edge

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Move core_clk by 1.536 um
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x0 - 1536}] $y0 [expr {$x1 - 1536}] $y1
puts "Moved core_clk from x = [expr {$x0 / 1000.0}] to [expr {($x0 - 1536) / 1000.0}] um"

write_db $::env(OUTPUT)
