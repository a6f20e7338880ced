# Placed design with the repeater of fmt_in_data[100] taken out

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Join the two halves of the wire again
set repeater [$block findInst bus_repeater_fmt_in_data_100]
set west [[$repeater findITerm A] getNet]
set east [[$repeater findITerm Y] getNet]
$west setDoNotTouch 0
$east setDoNotTouch 0
foreach iterm [$east getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $west
    }
}
odb::dbInst_destroy $repeater
odb::dbNet_destroy $east
$west setDoNotTouch 1
puts "Removed the repeater of fmt_in_data\[100\]"
write_db $::env(OUTPUT)
