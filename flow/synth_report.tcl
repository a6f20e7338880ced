# Synthesized netlist report

source [file join [file dirname [info script]] config.tcl]

set netlist $::synth_netlist
set report_dir [file join $::build_dir synth]
if {[info exists ::env(SYNTH_DIR)] && $::env(SYNTH_DIR) ne ""} {
    set report_dir [file normalize $::env(SYNTH_DIR)]
    set netlist [file join $report_dir $::design.v]
}

# Load the slow corner
# The kit's SIMPLE libraries carry timing groups on output ports, which
# OpenSTA reports once per cell and then ignores.
suppress_msg 1212
foreach lib $::liberty(slow) {
    read_liberty $lib
}
read_verilog $netlist
link_design $::design
read_sdc $::sdc_file

# Count cells by type and Vt
set counts [dict create]
set areas [dict create]
set vt_counts [dict create L 0 R 0 SL 0]
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
foreach instance [get_cells *] {
    set master [get_lib_cells -of_objects $instance]
    set name [get_name $master]
    set area [get_property $master area]
    dict incr counts $name
    dict set areas $name $area
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        dict incr vt_counts $vt
    } else {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    }
}
set slvt_share [expr {double([dict get $vt_counts SL]) / $cell_count}]

set channel [open [file join $report_dir cell_report.txt] w]
puts $channel "Netlist: $netlist"
puts $channel [format "Standard cells: %d, area %.1f um2" $cell_count $cell_area]
puts $channel [format "Macros: %d, area %.1f um2" $macro_count $macro_area]
foreach vt {L R SL} {
    puts $channel [format "  %-4s %7d cells  %5.1f%%" $vt [dict get $vt_counts $vt] [expr {100.0 * [dict get $vt_counts $vt] / $cell_count}]]
}
puts $channel [format "SLVT share: %.1f%% (limit %.0f%%)" [expr {100 * $slvt_share}] [expr {100 * $::max_slvt_share}]]

# Count flops by clock domain
# The SRAM macros are registers to the timer too, so only kit cells count.
proc count_flops {registers} {
    set count 0
    foreach register $registers {
        if {[string match *_ASAP7_75t_* [get_name [get_lib_cells -of_objects $register]]]} {
            incr count
        }
    }
    return $count
}
puts $channel "Flops by clock:"
foreach clock {core_clk ctrl_clk fmt_clk} {
    puts $channel [format "  %-9s %6d" $clock [count_flops [all_registers -clock $clock -cells -edge_triggered]]]
}
puts $channel [format "  %-9s %6d" all [count_flops [all_registers -cells -edge_triggered]]]
puts $channel [format "Clock gates: %d" [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]]]

puts $channel "Cells by type:"
foreach name [lsort [dict keys $counts]] {
    puts $channel [format "  %-28s %6d  %10.2f um2" $name [dict get $counts $name] [expr {[dict get $counts $name] * [dict get $areas $name]}]]
}
close $channel
puts "synth_report: [format {%d cells, %.1f um2, SLVT %.1f%%} $cell_count $cell_area [expr {100 * $slvt_share}]]"

# Report timing without wires
set timing [file join $report_dir timing.txt]
check_setup -verbose > [file join $report_dir check_setup.txt]
report_tns > $timing
report_wns >> $timing
foreach clock {core_clk ctrl_clk fmt_clk} {
    set endpoints [all_registers -clock $clock -data_pins]
    set slacks [lmap path [find_timing_paths -path_delay max -to $endpoints] {get_property $path slack}]
    puts "synth_report: worst setup slack into $clock registers [format %.1f [tcl::mathfunc::min {*}$slacks]] ps"
    report_checks -path_delay max -to $endpoints -format full_clock_expanded >> $timing
}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 20 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} >> $timing
report_checks -path_delay min -group_path_count 5 >> $timing

# Report the worst register input of each unit
set unit_inputs [dict create]
foreach pin [all_registers -data_pins -edge_triggered] {
    set name [get_full_name $pin]
    set unit [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
    dict lappend unit_inputs $unit $pin
}
foreach unit [lsort [dict keys $unit_inputs]] {
    set slacks [lmap path [find_timing_paths -path_delay max -to [dict get $unit_inputs $unit]] {get_property $path slack}]
    puts "synth_report: worst setup slack into [format %-14s $unit] [format %7.1f [tcl::mathfunc::min {*}$slacks]] ps"
}
