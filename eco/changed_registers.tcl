# Registers whose next state the patch changes

yosys -import
source [file join [file dirname [info script]] .. flow config.tcl]

# Read the cells with their functions
foreach vt $::vt_list {
    foreach lib $::cell_liberty(slow,$vt) {
        read_liberty -ignore_miss_func $lib
    }
}
foreach lib $::macro_liberty {
    read_liberty -lib $lib
}

# Read both netlists
read_verilog $::env(BASE_NETLIST)
yosys rename $::design released
read_verilog $::env(PATCHED_NETLIST)
yosys rename $::design patched
flatten released patched
opt_clean

# Pair the designs at their registers, macros and ports alone
# Flattening names each flop's state after its register. Every other name
# is hidden, so that a net kept from the RTL is no cut point.
foreach module {released patched} {
    yosys cd $module
    yosys select -set kept w:*.IQN i:* o:* t:fakeram* %x1 w:* %i
    yosys rename -hide w:* @kept %d
    yosys cd ..
}

# Prove each register's next state equal
equiv_make released patched equiv
equiv_simple -undef equiv
equiv_status equiv
tee -q -o $::env(UNPROVEN) equiv_status equiv
