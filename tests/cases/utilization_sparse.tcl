# Placed design with every third standard cell removed

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Remove every third logic cell, keeping taps, macros and cells on held nets
set removed 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_WELLTAP" || [incr index] % 3 != 0} {
        continue
    }
    set held 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            set held 1
        }
    }
    if {!$held} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Removed $removed standard cells"
write_db $::env(OUTPUT)
