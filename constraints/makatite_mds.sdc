# Makatite-MDS constraints

# Times in ps, capacitances in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "makatite_mds.sdc: unknown mode $mode, expected func or shift"
}

# Speed grade
# The same layout is signed off at 800 MHz and at 900 MHz on core_clk.
# GRADE comes from the sign-off mode's variables or from the flow, as a Tcl
# or environment variable, and defaults to the 800 MHz grade.
set grade 800
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
}
if {$grade ni {800 900}} {
    error "makatite_mds.sdc: unknown grade $grade, expected 800 or 900"
}
puts "makatite_mds.sdc: mode $mode, grade $grade MHz"

# Clock periods
# ctrl_clk is core_clk divided by two in both grades. Scan shift runs all
# three clocks at 100 MHz from their own pins.
set functional_period [dict create core_clk [expr {$grade == 900 ? 1111.0 : 1250.0}] fmt_clk 1666.7]
dict set functional_period ctrl_clk [expr {2.0 * [dict get $functional_period core_clk]}]
if {$mode eq "func"} {
    set core_period [dict get $functional_period core_clk]
    set ctrl_period [dict get $functional_period ctrl_clk]
    set fmt_period [dict get $functional_period fmt_clk]
} else {
    set core_period 10000.0
    set ctrl_period 10000.0
    set fmt_period 10000.0
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Control clock
# ctrl_clk is core_clk divided by two outside the block, with its rising
# edges on core_clk rising edges, so the two are timed as synchronous.
create_clock -name ctrl_clk -period $ctrl_period -waveform [list 0 [expr {$ctrl_period / 2}]] [get_ports ctrl_clk]
set_clock_uncertainty -setup 38 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# Pin skew between core_clk and ctrl_clk
# Chip integration must keep the skew between the core_clk and ctrl_clk pins
# within 30 ps. That allowance is added to both clocks' own uncertainty on
# every path between them, in both directions.
set_clock_uncertainty -setup 68 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 68 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 38 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# Formatter clock
# fmt_clk is asynchronous to the other two, but no signal crosses between
# them, so no clock group is declared and any path that appears fails.
create_clock -name fmt_clk -period $fmt_period [get_ports fmt_clk]
set_clock_uncertainty -setup 50 [get_clocks fmt_clk]
set_clock_uncertainty -hold 8 [get_clocks fmt_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode by case analysis
# scan_en selects the scan input of every flop and opens every clock gate,
# so it is held at 0 for functional timing and at 1 for shift timing. A flow
# stage that repairs both kinds of path in one pass sets scan_enable_free to
# 1 and leaves it free, because OpenSTA passes no rising edge through an ICG
# whose SE is held at 1 and would leave the gated registers untimed.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    if {$mode eq "func"} {
        # Hold scan_en low for functional timing
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # Hold scan_en high for shift timing
        set_case_analysis 1 [get_ports scan_en]
    }
}

# Port drive and load
# A timing view leaves these out by setting port_drive_and_load to 0 before
# it reads this file, because its arcs would count the driving cell.
if {![info exists ::port_drive_and_load] || $::port_drive_and_load} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 4 [all_outputs]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# Their Liberty is a typical view only, so their delays carry 10%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [dict create]
foreach clock {core_clk ctrl_clk fmt_clk} {
    dict set outside $clock [at_mean_arrival $clock]
}

# Read channel
set_input_delay {*}[dict get $outside core_clk] -max 560 [get_ports rc_*]
set_input_delay {*}[dict get $outside core_clk] -min 0 [get_ports rc_*]

# Record stream
set_output_delay {*}[dict get $outside core_clk] -max 500 [get_ports -filter "direction == output" rec_*]
set_output_delay {*}[dict get $outside core_clk] -min 0 [get_ports -filter "direction == output" rec_*]
set_input_delay {*}[dict get $outside core_clk] -max 500 [get_ports rec_ready]
set_input_delay {*}[dict get $outside core_clk] -min 0 [get_ports rec_ready]

# AXI4-Lite slave
set_input_delay {*}[dict get $outside ctrl_clk] -max 1250 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}[dict get $outside ctrl_clk] -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}[dict get $outside ctrl_clk] -max 1250 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}[dict get $outside ctrl_clk] -min 0 [get_ports -filter "direction == output" s_axi_*]

# Sector bus
set_input_delay {*}[dict get $outside fmt_clk] -max 670 [get_ports fmt_in_*]
set_input_delay {*}[dict get $outside fmt_clk] -min 0 [get_ports fmt_in_*]
set_output_delay {*}[dict get $outside fmt_clk] -max 670 [get_ports fmt_out_*]
set_output_delay {*}[dict get $outside fmt_clk] -min 0 [get_ports fmt_out_*]

# Scan ports
# The tester takes 40% of the shift cycle on each side. In func mode the
# budgets are those of the 800 MHz periods in both grades, which keeps the
# chain ends timed without pulling them toward the scan pins. scan_en is
# held by case analysis in both modes, so its delay only keeps the port
# constrained (and times it in a flow stage that leaves it free).
set scan_budget 0.4
if {$mode eq "func"} {
    set scan_period [dict create core_clk 1250.0 ctrl_clk 2500.0 fmt_clk 1666.7]
} else {
    set scan_period [dict create core_clk $core_period ctrl_clk $ctrl_period fmt_clk $fmt_period]
}
set_input_delay {*}[dict get $outside core_clk] -max [expr {$scan_budget * [dict get $scan_period core_clk]}] [get_ports scan_en]
set_input_delay {*}[dict get $outside core_clk] -min 0 [get_ports scan_en]

# Free scan enable
# scan_en also reaches the fmt_clk domain, which is asynchronous to
# core_clk, so a free scan_en is timed on each domain's own clock. It is
# static while either clock runs, so the crossings that the two delays make
# are false.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_input_delay {*}[dict get $outside fmt_clk] -add_delay -max [expr {$scan_budget * [dict get $scan_period fmt_clk]}] [get_ports scan_en]
    set_input_delay {*}[dict get $outside fmt_clk] -add_delay -min 0 [get_ports scan_en]
    # Drop scan_en paths from core_clk into the fmt_clk domain
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fmt_clk]
    # Drop scan_en paths from fmt_clk into the core_clk and ctrl_clk domains
    set_false_path -from [get_clocks fmt_clk] -through [get_ports scan_en] -to [get_clocks {core_clk ctrl_clk}]
}

# Scan chains
# Each chain stays in one clock domain, so each scan port is timed on the
# clock of the flop at its end of the chain, found through the netlist. A
# port with no flop yet (before the chains are stitched) takes core_clk.
set register_clock [dict create]
foreach clock {core_clk ctrl_clk fmt_clk} {
    foreach register [all_registers -clock $clock -cells] {
        dict set register_clock [get_full_name $register] $clock
    }
}

proc chain_clock {pins} {
    global register_clock
    set clock core_clk
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set register [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_clock $register]} {
            set clock [dict get $register_clock $register]
        }
    }
    return $clock
}

foreach port [get_ports scan_in*] {
    set clock [chain_clock [get_fanout -from $port -flat -endpoints_only]]
    set budget [expr {$scan_budget * [dict get $scan_period $clock]}]
    set_input_delay {*}[dict get $outside $clock] -max $budget $port
    set_input_delay {*}[dict get $outside $clock] -min 0 $port
}
foreach port [get_ports scan_out*] {
    set clock [chain_clock [get_fanin -to $port -flat -startpoints_only]]
    set budget [expr {$scan_budget * [dict get $scan_period $clock]}]
    set_output_delay {*}[dict get $outside $clock] -max $budget $port
    set_output_delay {*}[dict get $outside $clock] -min 0 $port
}

# Reset pins
# Each reset pin is asynchronous and enters only the first register of its
# domain's two-register synchronizer. The input delay only gives the bound
# below a start point.
foreach {port synchronizer clock} {
        core_rst_n u_core_reset core_clk
        ctrl_rst_n u_ctrl_reset ctrl_clk
        fmt_rst_n u_fmt_reset fmt_clk} {
    set period [dict get $functional_period $clock]
    set first_stage [get_pins $synchronizer?stage1_n*/D]
    set_input_delay 0 -clock $clock [get_ports $port]
    # Bound the wire to one functional period, so that a reset edge reaches
    # the synchronizer within a cycle of its domain at every corner
    set_max_delay -ignore_clock_latency $period -from [get_ports $port] -to $first_stage
    # Drop the hold check, since the second register resolves a change that
    # lands in any cycle
    set_false_path -hold -from [get_ports $port] -to $first_stage
}
