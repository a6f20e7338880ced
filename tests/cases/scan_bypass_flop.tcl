# Scan chain with one flop bypassed

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find a flop in the middle of a chain, in name order so that runs repeat
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
foreach name [lsort [dict keys $flops]] {
    set flop [dict get $flops $name]
    set input_net [[$flop findITerm SI] getNet]
    set output_net [[$flop findITerm QN] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$input_net getBTerms]] > 0} {
        continue
    }
    set next ""
    foreach iterm [$output_net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    if {$next ne ""} {
        break
    }
}

# Connect the next flop's scan input past it
$next disconnect
$next connect $input_net
puts "Bypassed [$flop getName]: [[$next getInst] getName] now shifts from net [$input_net getName]"
write_db $::env(OUTPUT)
