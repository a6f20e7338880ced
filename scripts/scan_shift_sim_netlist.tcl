# Netlist for the scan shift simulation

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Remove fill, decap and tap cells
# They have no simulation model and no connection that matters in shift.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan_shift_sim: $removed fill, decap and tap cells left out"

write_verilog $::env(NETLIST)
