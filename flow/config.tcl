# Makatite-MDS flow settings

# Plain Tcl only, so that Yosys and OpenROAD both source this file.
set ::design makatite_mds
set ::project_root [file normalize [file join [file dirname [info script]] ..]]
set ::build_dir [file join $::project_root build]
if {[info exists ::env(FLOW_HOME)]} {
    set ::platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
    set ::platform_dir /opt/orfs/flow/platforms/asap7
}

# Pin the thread count, so that runs repeat exactly
set ::threads 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set ::threads $::env(THREADS)
}

# Seven-layer technology from make tech
set ::tech_dir [file join $::build_dir tech]
set ::tech_lef [file join $::tech_dir lef asap7_tech_1x_201209.lef]
set ::tracks_tcl [file join $::tech_dir make_tracks.tcl]
set ::rc_tcl [file join $::tech_dir setRC.tcl]
set ::rcx_rules [file join $::tech_dir rcx_patterns.rules]
set ::fastroute_tcl [file join $::tech_dir fastroute.tcl]
set ::klayout_tech [file join $::tech_dir klayout asap7.lyt]
set ::klayout_layers [file join $::tech_dir klayout asap7.lyp]

# Threshold voltages
# The first one gives the flops, tie cells and clock buffers.
set ::vt_list {L R SL}
set ::primary_vt [lindex $::vt_list 0]
set ::max_slvt_share 0.32

# Cell and macro abstracts
set ::site asap7sc7p5t
set ::cell_lefs {}
foreach vt $::vt_list {
    lappend ::cell_lefs [file join $::tech_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set ::macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set ::macro_lefs {}
foreach macro $::macros {
    lappend ::macro_lefs [file join $::tech_dir lef $macro.lef]
}
set ::lefs [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]

# Liberty by corner and Vt
set ::corners {slow fast typical}
set ::corner_code(slow) SS
set ::corner_code(fast) FF
set ::corner_code(typical) TT
set ::liberty_dir [file join $::platform_dir lib NLDM]
foreach corner $::corners {
    set code $::corner_code($corner)
    set ::liberty($corner) {}
    foreach vt $::vt_list {
        set ::cell_liberty($corner,$vt) [list \
            [file join $::liberty_dir asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz] \
            [file join $::liberty_dir asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz] \
            [file join $::liberty_dir asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz] \
            [file join $::liberty_dir asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz] \
            [file join $::liberty_dir asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib]]
        set ::liberty($corner) [concat $::liberty($corner) $::cell_liberty($corner,$vt)]
    }
}

# The macros have a typical view only, so every corner reads it.
set ::macro_liberty {}
foreach macro $::macros {
    lappend ::macro_liberty [file join $::liberty_dir $macro.lib]
}
foreach corner $::corners {
    set ::liberty($corner) [concat $::liberty($corner) $::macro_liberty]
}

# Cells kept from mapping and repair
# Flops without a scan twin are barred, because placement swaps every
# DFFHQN for an SDFH. The first two patterns are the platform's own.
set ::dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    ICG*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    DHL* DLL*
}
set ::dont_use_synth [concat $::dont_use {SDF*}]

# Special cells
set ::tie_high_cell TIEHIx1_ASAP7_75t_$::primary_vt
set ::tie_low_cell TIELOx1_ASAP7_75t_$::primary_vt
set ::tap_cell TAPCELL_ASAP7_75t_$::primary_vt
set ::buffer_cell BUFx2_ASAP7_75t_$::primary_vt
set ::clock_gate_cell ICGx1_ASAP7_75t_R
set ::scan_flop_cells {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
set ::fill_cells {}
foreach vt $::vt_list {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend ::fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Routing layers
set ::min_routing_layer M2
set ::max_routing_layer M7
set ::min_clock_routing_layer M4

# Netlist and constraints
set ::synth_netlist [file join $::build_dir synth $::design.v]
set ::sdc_file [file join $::project_root constraints $::design.sdc]
