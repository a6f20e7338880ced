# Clock tree, routing and finishing settings

source [file join [file dirname [info script]] pnr_settings.tcl]

# Clock tree
set ::cts_root_buffer BUFx12f_ASAP7_75t_L
set ::cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::cts_cluster_size 20
set ::cts_cluster_diameter 30
set ::clock_wire_layer M5

# Registers farther than this from their clock buffer get one of their own
# (twice the cluster diameter; the flow/cts.tcl step says why)
set ::cts_outlier_distance 60
set ::cts_outlier_buffer BUFx4_ASAP7_75t_L
set ::signal_wire_layer M3

# SRAM clock buffers
# Every fakeram input needs 50 ps of hold, so each SRAM is clocked this much
# ahead of the mean register arrival by buffers of its own. Its read data
# has a whole cycle less 218 ps, and setup out of the SRAM gains what its
# inputs give up.
set ::sram_clock_buffer BUFx4_ASAP7_75t_L
set ::sram_feed_buffer BUFx12f_ASAP7_75t_L
set ::sram_clock_advance 80
set ::sram_feed_delay 50
set ::sram_feed_slope 0.65
set ::sram_feed_rounds 4
set ::sram_feed_tolerance 12

# Sector bus column skew
set ::fmt_late_sinks {^(fmt_out_valid|u_bus\.g_lane\\?\[[0-9]+\\?\]\.u_stage2_gate\.)}
set ::fmt_late_registers {^(fmt_out_valid|u_bus\.g_lane\\?\[[0-9]+\\?\]\.(data2|parity2))}
set ::fmt_skew_buffer BUFx4_ASAP7_75t_L
set ::fmt_column_skew 90

# ctrl_clk root balancing
set ::balance_buffer BUFx4_ASAP7_75t_L
set ::ctrl_clk_offset 25
set ::balance_limit 12

# Timing repair
# Routing gave the core_clk paths 17 ps over the global-route estimate in
# release 1.0.1, whose repair aimed at 10 ps, and sign-off needs 36.5 ps,
# so repair ahead of routing aims at 30 ps. The routed ECO times extracted
# wires and keeps the smaller margin.
set ::placed_setup_margin 30
set ::setup_margin 10
set ::hold_margin 12
set ::slew_margin 30
set ::hold_buffer_percent 25
set ::hold_cells {}
foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend ::hold_cells ${cell}_ASAP7_75t_$::primary_vt
}

# Sector bus input delay
set ::bus_input_delay_cell HB4xp67_ASAP7_75t_$::primary_vt
set ::bus_input_delay_cells 2

# Global routing
# Over the macro row only M5 to M7 are free, and M6 alone runs east to
# west there, so the 289 bus wires and the write data that crosses a bitmap
# to its channel share it with the M6 straps. Use is under 30% on every
# layer, so the adjustments stay low to leave room over the macros.
set ::route_adjustments {M2 0.35 M3 0.25 M4 0.15 M5 0.15 M6 0.1 M7 0.1}
set ::congestion_iterations 100

# Detailed routing
set ::droute_end_iterations 64

# Netlist view
set ::physical_only_cells [concat $::fill_cells [list $::tap_cell]]

# Hand-off views
set ::view_dir [file join $::build_dir views]
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
    set ::view_dir [file normalize $::env(VIEW_DIR)]
}

# Write a SPEF without its date
# OpenROAD stamps the SPEF header with the time of writing, so two equal
# extractions gave different files. The date is written empty instead.
proc write_spef_undated {path} {
    write_spef $path
    set file [open $path r]
    set text [read $file]
    close $file
    regsub -line {^\*DATE .*$} $text {*DATE ""} text
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Extract from the technology folder
# The database keeps the rules file's path as given, so an absolute path
# made databases of one design differ between checkouts. The rules are
# read by a bare file name instead.
proc extract_routing {} {
    set here [pwd]
    cd [file dirname $::rcx_rules]
    extract_parasitics -ext_model_file [file tail $::rcx_rules]
    cd $here
}
