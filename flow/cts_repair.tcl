# Timing repair after the clock tree

source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] placement_edit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set_thread_count $::threads

# Read both timing corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::liberty($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $::pnr_dir 4_1_cts.odb]
source $::rc_tcl
set_wire_rc -clock -layer $::clock_wire_layer
set_wire_rc -signal -layer $::signal_wire_layer
set_dont_use $::dont_use

set block [ord::get_db_block]

# Read the constraints again
# Port budgets now count from the built trees' mean arrival. scan_en stays
# free, so that repair sees the scan paths and the gated registers. Each
# budget counts from the register nearest the mean when the constraints
# are read, so the placement estimate comes first: read before any
# parasitics, the routed repair chose a register 19.1 ps ahead of the mean
# (run R6's database).
estimate_parasitics -placement
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::sdc_file
source [file join [file dirname [info script]] scan_enable.tcl]

# Delay the sector bus inputs
# fmt_in has a minimum input delay of 0 from the mean arrival and goes
# straight from the pin to its first-stage register, which hold repair left
# some 66 ps short (RSZ-0064). Delay cells behind each pin, in the row of
# its register, make up most of that.
foreach bterm [$block getBTerms] {
    if {![string match fmt_in_* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    for {set cell 0} {$cell < $::bus_input_delay_cells} {incr cell} {
        set buffer [add_buffer $block $::bus_input_delay_cell ${name}_delay_$cell $net $loads $x $y]
        set loads [list [$buffer findITerm A]]
    }
}
legalize $block
estimate_parasitics -placement

# Repair timing at both corners
repair_timing -setup -setup_margin $::placed_setup_margin -skip_last_gasp
# Free the hold buffers for hold repair alone
# The platform bars every *xp* cell, which takes the HB delay cells too,
# and hold repair then needs several buffers where one delay cell serves.
# Slew and setup repair must not take them as buffers.
unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
legalize $block
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_clock_tree slow
report_clock_tree fast
report_port_registers slow
report_port_registers fast
report_stage_timing

write_db [file join $::pnr_dir 4_2_cts_repair.odb]
