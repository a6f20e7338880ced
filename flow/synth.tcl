# Makatite-MDS synthesis

yosys -import
source [file join [file dirname [info script]] config.tcl]

set taps 9
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
    set taps $::env(TAPS)
}
set output_dir [file join $::build_dir synth]
if {[info exists ::env(SYNTH_DIR)] && $::env(SYNTH_DIR) ne ""} {
    set output_dir [file normalize $::env(SYNTH_DIR)]
}
file mkdir $output_dir
puts "synth: makatite_mds with TAPS = $taps into $output_dir"

# Read the kit cells and macros as black boxes
set slow_libs {}
foreach vt $::vt_list {
    set slow_libs [concat $slow_libs $::cell_liberty(slow,$vt)]
}
foreach lib [concat $slow_libs $::macro_liberty] {
    read_liberty -lib -ignore_miss_func $lib
}

# Read the RTL
set sources [lsort [glob [file join $::project_root rtl *.sv]]]
read_slang --top $::design -G TAPS=$taps {*}$sources
hierarchy -check -top $::design

# Keep every register
# Synthesis merged equal registers, such as the tracker's valid1 and the
# equalizer's valid[6], and the sign-off RTL comparison then paired neither,
# so 1,177 registers behind them failed it (run F3). Kept, they pass.
yosys setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff}

# Elaborate and optimize flat
# Wide adders take the Kogge-Stone carry network instead of the default.
synth -flatten -top $::design -noabc -booth -arith_tree -run :fine
synth -top $::design -noabc -run fine:check \
    -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
opt -purge

# Keep register names for equivalence
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# Rename output registers that took their port's name
# A register and a port of one name make the extracted SPEF ambiguous, so
# such a register gets the suffix _reg before its bit index.
set listing [file join $output_dir names.txt]
yosys tee -q -o $listing select -list o:*
set channel [open $listing]
set ports [split [string trim [read $channel]] \n]
close $channel
yosys tee -q -o $listing select -list t:*DFF*
set channel [open $listing]
set registers [split [string trim [read $channel]] \n]
close $channel
yosys cd $::design
set renamed 0
foreach register $registers {
    regsub {\[[0-9]+\]$} $register {} base
    if {$register ni $ports && $base ni $ports} {
        continue
    }
    set name [lindex [split $register /] end]
    if {![regsub {^(.*)(\[[0-9]+\])$} $name {\1_reg\2} new_name]} {
        set new_name ${name}_reg
    }
    yosys rename $name $new_name
    incr renamed
}
yosys cd ..
puts "Renamed $renamed output registers"

# Map flops to the first Vt
# Flops without a scan twin are barred, so every register becomes a DFFHQN.
set dont_use_args {}
foreach pattern $::dont_use_synth {
    lappend dont_use_args -dont_use $pattern
}
set primary_seq [lsearch -inline $::cell_liberty(slow,$::primary_vt) *SEQ*]
dfflibmap -liberty $primary_seq {*}$dont_use_args
opt

# Map logic for delay
# ABC maps for delay, then buffers and sizes against the driving cell and
# load below, which serves the weight and error fanout of the equalizer.
# The load is four BUFx2 inputs, as the platform sets it.
setundef -zero
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
set constraints [file join $output_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::buffer_cell"
puts $channel "set_load 3.898"
close $channel
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
    {*}$liberty_args {*}$dont_use_args -constr $constraints

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::tie_high_cell H -locell {*}$::tie_low_cell L
opt_clean -purge
check -assert -mapped

# Write the netlist and reports
write_verilog -noattr -noexpr -nohex -nodec [file join $output_dir $::design.v]
foreach lib $::macro_liberty {
    lappend liberty_args -liberty $lib
}
tee -o [file join $output_dir stat.txt] stat {*}$liberty_args
puts "synth: wrote [file join $output_dir $::design.v]"
