# Place and route settings

source [file join [file dirname [info script]] config.tcl]

# Inputs, overridden from make
set ::netlist $::synth_netlist
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    set ::netlist [file normalize $::env(NETLIST)]
}
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set ::sdc_file [file normalize $::env(SDC_FILE)]
}
set ::pnr_dir [file join $::build_dir pnr]
if {[info exists ::env(PNR_DIR)] && $::env(PNR_DIR) ne ""} {
    set ::pnr_dir [file normalize $::env(PNR_DIR)]
}

# Floorplan
# The outline was derived at RTL freeze from the synthesized area at 48%
# starting utilization and 3:2, on the row and M4 grid, and is fixed since.
# Every DFFHQN counts as its SDFH twin, since the swap comes after the
# floorplan. Tap cells and repair buffers then raise the placed utilization
# within the band.
set ::die_area {0.000 0.000 211.680 142.560}
set ::core_area {4.320 4.320 207.360 138.240}
set ::start_utilization_band {0.46 0.50}
set ::utilization_band {0.46 0.55}

# Macro placement
set ::bitmap_master fakeram_256x128
set ::bitmap_pattern {u_bitmap([0-3])\.u_sram}
set ::list_master fakeram_256x64
set ::list_pattern {u_list([01])\.u_sram}
set ::stage_master fakeram7_128x64
set ::stage_pattern {(u_stage)\.u_sram}
set ::mirrored_bitmaps {0 2}
set ::macro_halo 2.16
set ::channel_width 10.8
set ::list_gap 10.8
set ::stack_gap 2.16

# Bus stages
# Each bit crosses some 200 um from its first-stage register at the west
# edge to its second stage at the east edge. Unrepeated, such a wire is
# about 2.8 kohm and 54 fF extracted, and even from an x13 driver its
# far-end slew reached 0.40 ns at SS against the 320 ps limit (run F7).
# One buffer in channel c0, near the middle, halves each segment, which
# quarters its wire delay. An x4 drive adds under a tenth of the remaining
# wire term to the far-end slew.
set ::bus_pattern {u_bus.*}
set ::bus_column_width 5.4
set ::bus_driver_strength 13
set ::bus_repeater_cell BUFx4f_ASAP7_75t_L
set ::bus_repeater_channel c0
set ::bus_lane_bits {data 32 parity 4}

# Pins
# The sector bus takes the upper part of the west and east edges, beside
# the bitmap row, and the read channel and record stream the parts below.
set ::pin_list [file join $::project_root flow pins.txt]
set ::pin_layer_horizontal M4
set ::pin_layer_vertical M5
set ::pin_length 0.3
set ::pin_width 0.024
set ::south_centre_share 0.5
set ::pin_sides {
    rc_*      {west lower}
    fmt_in_*  {west upper}
    fmt_out_* {east upper}
    rec_*     {east lower}
    s_axi_*   {south centre}
    *_clk     {south centre}
    *_rst_n   {south centre}
    scan_*    {south centre}
}

# Tap cells
set ::tap_distance 25

# Power grid
# The straps are sized for the track limit of M6 and M7 and are to be sized
# again from a placed power estimate for the static IR limit.
set ::rail_width 0.018
set ::m5_width 0.216
set ::m5_pitch 3.84
set ::m6_width 0.544
set ::m6_pitch 4.8
set ::m7_width 0.544
set ::m7_pitch 4.8
set ::ring_width 0.544
set ::ring_spacing 0.544
set ::ring_offset 0.5
set ::max_grid_share 0.35

# The kit's DRC deck asks for 45 nm between V6 cuts, more than the 34 nm in
# the LEF that pdngen follows, so the M6 to M7 arrays get this cut pitch.
set ::v6_cut_pitch 0.078

# Placement
set ::place_density 0.60
set ::max_displacement {60 90}

# Nets with more pins than this barely change when one cell is mirrored
set ::mirror_max_pins 64

# Spare cells
# Each cluster is one mix of gates with its own tie-low cell, and sits among
# the registers of a unit that late changes often touch. A counter cluster
# holds the ten 4-input gates, two NAND2 and the inverters that make one
# 32-bit counter saturate, and two AO22 for the low bits of a sum. The xp gates are on the don't-use list, which
# only keeps repair from choosing them.
set ::spare_tie_cell $::tie_low_cell
set ::spare_mixes {
    control {INVx1 4 BUFx2 1 NAND2x1 2 NOR2x1 2 NAND4xp25 1 NOR4xp25 1 AOI22xp5 1 OAI22xp5 1 AO22x1 2 OA22x2 1}
    counter {INVx1 5 BUFx2 1 NAND2x1 2 NOR2x1 1 NAND4xp25 8 NOR4xp25 2 AO22x1 2}
}
set ::spare_units {
    regs {
        clusters 6 mix control
        registers {u_regs.* s_axi_*}
    }
    counters {
        clusters 9 mix counter
        registers {sample_count* segment_count* asperity_segments* dropout_segments* track_count*
                   track_drops* run_drops* record_drops* records_sent* list_length*}
    }
    command {
        clusters 3 mix control
        registers {cmd_* flush_start* flush_done* merge_start* merge_done* task_* u_bitmap.u_queue.*}
    }
    stream {
        clusters 2 mix control
        registers {streaming* rec_valid* rec_last* rec_data* u_merge.out_* u_merge.sent_toggle*}
    }
    merge {
        clusters 3 mix control
        registers {u_merge.*}
        except {u_merge.gen_* u_merge.list_write_data* u_merge.out_* u_merge.sent_toggle*}
    }
}
set ::spare_cells_per_row 9
set ::spare_max_distance 5.0

# Scan
set ::clock_ports {core_clk ctrl_clk fmt_clk}
set ::scan_chain_count 16
set ::max_chain_length 800
set ::scan_column_width 8.0
set ::synchronizer_first_stage {*stage1_n*}

# Core reset registers clocked with the clock gates
# The synchronizer's second stage feeds both resets, and the gates' copy of
# the extension register feeds only the gates. The registers' extension
# register stays on the register tree. Scan keeps them off the chain ends.
set ::early_reset_registers {u_core_reset.stage2_n gate_reset_extended}
