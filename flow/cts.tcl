# Clock tree synthesis

source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] placement_edit.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $::threads

# Read both timing corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::liberty($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $::pnr_dir 3_4_detail_place.odb]
read_sdc $::sdc_file
source $::rc_tcl
set_dont_use $::dont_use

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree runs on M5
# with 19 ohm/um, so the builder would overrate its insertion delay.
set_wire_rc -clock -layer $::clock_wire_layer
set_wire_rc -signal -layer $::signal_wire_layer

# Detach the SRAM clock gates
# The builder would give the SRAMs a macro tree of their own and clock them
# far ahead of the registers, so each SRAM's clock gate leaves the tree and
# gets its own feed after it.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate NULL
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL"} {
        puts "Error: [$inst getName] has no clock gate of its own"
        exit 1
    }
    lappend srams [list $inst $gate]
    lappend sram_gates [$gate getName]
    [$gate findITerm CLK] disconnect
}
puts "CTS: [llength $srams] SRAM clock gates detached"

# Build the trees
clock_tree_synthesis \
    -root_buf $::cts_root_buffer \
    -buf_list $::cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $::cts_cluster_size \
    -sink_clustering_max_diameter $::cts_cluster_diameter \
    -balance_levels \
    -repair_clock_nets
legalize $block

# Pull leaf buffers back to their registers
# The builder places branch buffers at points of its tree, and one that
# falls on a macro is legalized beside it, which left a leaf buffer 110 um
# from its registers and their clock slew at 101 ps (run F3). Each leaf
# buffer more than a cluster diameter from the centre of its registers
# moves to that centre with the builder's dummy loads on its net, and
# legalization finds them sites there.
set pulled 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    set leaf 1
    set dummies {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
            set leaf 0
            break
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {!$leaf || $sinks == 0} {
        continue
    }
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    set box [$inst getBBox]
    set offset_x [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x)}]
    set offset_y [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    set distance [expr {($offset_x + $offset_y) / [$block getDbUnitsPerMicron]}]
    if {$distance > $::cts_cluster_diameter} {
        foreach cell [concat [list $inst] $dummies] {
            set box [$cell getBBox]
            $cell setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] [expr {round($centre_y - [$box getDY] / 2.0)}]
        }
        puts [format "CTS: leaf buffer %s moved %.1f um to its %d registers" [$inst getName] $distance $sinks]
        incr pulled
    }
}
if {$pulled} {
    legalize $block
    repair_clock_nets
}
puts "CTS: $pulled leaf buffers pulled back to their registers"

# Give outlying registers a clock buffer of their own
# A leaf net whose registers lie apart keeps its buffer near their centre,
# so the pull-back never shortens it: two classifier registers, placed by
# their data logic some 60 um from the rest of their gated branch, stood
# 80 um from their leaf buffer, and their clock slew at TT was 61.7 ps
# against the 60 ps limit (run R6). Every register farther than
# cts_outlier_distance from its net's driver moves, with the outliers
# within a cluster diameter of it, to a new buffer midway between the
# driver and their centre, so that no clock wire left is longer than about
# half that distance. This comes before the repairs, which then time the
# real clock wires.
# Register clock pins on nets driven by the clock tree's buffers
proc tree_register_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [clock_sink_distance $iterm] distance driver
        if {$driver ne "" && [string match clkbuf_* [$driver getName]]} {
            lappend pins [list $distance $iterm $driver]
        }
    }
    return [lsort -real -decreasing -index 0 $pins]
}

proc report_farthest_register {block label} {
    lassign [lindex [tree_register_pins $block] 0] distance iterm driver
    puts [format "CTS: farthest register from its clock buffer %s: %s, %.1f um from %s" $label \
        [[$iterm getInst] getName] $distance [$driver getName]]
}

report_farthest_register $block "before outlier buffers"
set units [$block getDbUnitsPerMicron]
set outliers {}
foreach entry [tree_register_pins $block] {
    lassign $entry distance iterm driver
    if {$distance > $::cts_outlier_distance} {
        dict lappend outliers [$driver getName] $iterm
    }
}
set outlier_buffers 0
dict for {driver_name iterms} $outliers {
    set driver [$block findInst $driver_name]
    set driver_box [$driver getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
    while {[llength $iterms]} {
        # The farthest outlier left and those within a cluster diameter of it
        set seed_box [[[lindex $iterms 0] getInst] getBBox]
        set group {}
        set rest {}
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            set gap [expr {(abs([$box xMin] - [$seed_box xMin]) + abs([$box yMin] - [$seed_box yMin])) / double($units)}]
            if {$gap <= $::cts_cluster_diameter} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set iterms $rest
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set x [expr {round(($driver_x + $centre_x) / 2.0)}]
        set y [expr {round(($driver_y + $centre_y) / 2.0)}]
        set name clkbuf_outlier_$outlier_buffers
        set net_name [[[lindex $group 0] getNet] getName]
        add_buffer $block $::cts_outlier_buffer $name [[lindex $group 0] getNet] $group $x $y
        puts [format "CTS: %s at (%.1f, %.1f) um on %s for %d registers: %s" $name [expr {$x / double($units)}] \
            [expr {$y / double($units)}] $net_name [llength $group] \
            [join [lmap iterm $group {[$iterm getInst] getName}] " "]]
        incr outlier_buffers
    }
}
if {$outlier_buffers} {
    legalize $block
    repair_clock_nets
}
puts "CTS: $outlier_buffers outlier clock buffers"
report_farthest_register $block "after outlier buffers"

# Time the built trees
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
puts [format "CTS: core_clk mean register arrival %.1f ps" $core_mean]

# Collect the free core_clk tree
# Only nets ahead of every clock gate can feed an SRAM, because each SRAM
# is clocked by the free clock in the netlist.
set tree_nets {}
set pending [list [$block findNet core_clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
            lappend tree_nets [list [$output getNet] "[$inst getName]/Y" $inst]
            lappend pending [$output getNet]
        }
    }
}
puts "CTS: [llength $tree_nets] nets in the free core_clk tree"

# Feed each SRAM clock gate from its own buffer
# The SRAM clock pins sit at the top of the macro row, some 80 um from the
# tree, and that much wire on a tree net would slow its registers. So a
# strong buffer taps the tree beside the tap net's driver and drives the
# long wire to the SRAM's clock gate, which moves beside the clock pin and
# drives it through a small buffer. The feed's delay is taken as a fixed
# part and a part for each um between tap and pin, and each round corrects
# it by what was measured for that SRAM.
foreach candidate $tree_nets {
    lassign $candidate net driver
    dict set tap_arrival [$net getName] [pin_arrival $driver core_clk slow]
}
set target [expr {$core_mean - $::sram_clock_advance}]
set feeds {}
foreach entry $srams {
    lassign $entry inst gate
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set side [expr {2 * $pin_x < [$macro_box xMin] + [$macro_box xMax] ? -1 : 1}]
    set x [expr {$pin_x + $side * int($::macro_halo * 1000 + 1000)}]
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    $gate setLocation $x $pin_y
    join_channel $block $gate
    set pin_buffer [add_buffer $block $::sram_clock_buffer ${name}_clock_buffer \
        [[$gate findITerm GCLK] getNet] [list [$inst findITerm clk]] $x $pin_y]
    set drive_buffer [add_buffer $block $::sram_feed_buffer ${name}_clock_feed \
        [$block findNet core_clk] [list [$gate findITerm CLK]] $x $pin_y]
    dict set feeds [$inst getName] [list $drive_buffer $pin_x $pin_y 0.0]
}

for {set round 0} {$round < $::sram_feed_rounds} {incr round} {
    dict for {name feed} $feeds {
        lassign $feed drive_buffer pin_x pin_y correction
        set best_cost 1e30
        foreach candidate $tree_nets {
            lassign $candidate net driver driver_inst
            lassign [$driver_inst getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
            set estimate [expr {[dict get $tap_arrival [$net getName]] + $::sram_feed_delay \
                + $::sram_feed_slope * $distance + $correction}]
            set cost [expr {abs($estimate - $target) + 0.1 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $x $y $estimate $distance]
            }
        }
        lassign $best net x y estimate distance
        set input [$drive_buffer findITerm A]
        $input disconnect
        $input connect $net
        $drive_buffer setLocation $x $y
        dict set feeds $name [list $drive_buffer $pin_x $pin_y $correction $net $estimate]
    }
    legalize $block
    estimate_parasitics -placement
    set worst 0.0
    dict for {name feed} $feeds {
        lassign $feed drive_buffer pin_x pin_y correction tap estimate
        set arrival [pin_arrival $name/clk core_clk slow]
        set correction [expr {$correction + $arrival - $estimate}]
        dict set feeds $name [list $drive_buffer $pin_x $pin_y $correction]
        set worst [expr {max($worst, abs($arrival - $target))}]
        puts [format "CTS: round %d, %-28s tap %-28s clock %.1f ps, %.1f ps ahead of the register mean" \
            $round $name [$tap getName] $arrival [expr {$core_mean - $arrival}]]
    }
    if {$worst < $::sram_feed_tolerance} {
        break
    }
}

# Clock the core reset registers with the clock gates
# The core reset reaches the enable of every core register clock gate. The gates sit
# on the free tree some 200 ps ahead of the registers, whose balanced tree
# carries the gated branches' delay, so a reset register on that tree left
# the enables 36 ps of setup (release 1.0.1). Both reset registers tap the
# free tree where its arrival meets the gates' mean, near the register.
set gate_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell || [$inst getName] in $sram_gates} {
        continue
    }
    set arrival [pin_arrival [$inst getName]/CLK core_clk slow]
    if {$arrival > 0.0} {
        lappend gate_arrivals $arrival
    }
}
set gate_mean [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
puts [format "CTS: %d core_clk clock gates, mean clock arrival %.1f ps" [llength $gate_arrivals] $gate_mean]
foreach candidate $tree_nets {
    lassign $candidate net driver
    dict set tap_arrival [$net getName] [pin_arrival $driver core_clk slow]
}
foreach name $::early_reset_registers {
    set register [$block findInst $name]
    set before [pin_arrival $name/CLK core_clk slow]
    lassign [$register getLocation] register_x register_y
    set best_cost 1e30
    foreach candidate $tree_nets {
        lassign $candidate net driver driver_inst
        lassign [$driver_inst getLocation] x y
        set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / 1000.0}]
        set cost [expr {abs([dict get $tap_arrival [$net getName]] - $gate_mean) + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    estimate_parasitics -placement
    puts [format "CTS: reset register %s on %s, clock %.1f ps, was %.1f ps" \
        $name [$best getName] [pin_arrival $name/CLK core_clk slow] $before]
}

# Buffer the fmt_clk pin
# The tree's root buffer stands some way from the pin, and that wire on the
# port's driving cell gave the pin net 177 ps of transition at SS (release
# 1.0.1). A strong buffer beside the pin takes the wire off the port.
set fmt_port [$block findBTerm fmt_clk]
set fmt_net [$fmt_port getNet]
set pin_box [$fmt_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core_box [$block getCoreArea]
set pin_x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax] - 2000)}]
set pin_y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax] - 2000)}]
add_buffer $block $::cts_root_buffer fmt_clk_pin_buffer $fmt_net [$fmt_net getITerms] $pin_x $pin_y
legalize $block
estimate_parasitics -placement
puts [format "CTS: fmt_clk pin buffer at (%.1f, %.1f) um" [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]

# Skew the sector bus columns
# fmt_in has a minimum input delay of 0 from the mean arrival, so the first
# stage column is clocked early and the second stage column late, by half
# of fmt_column_skew each, which keeps both inside the port register window.
# Buffers ahead of the second stage's clock gates and valid register make
# the skew, and the 200 um stage wire gains the same in setup.
proc column_skew {} {
    set early {}
    set late {}
    dict for {pin arrival} [register_arrivals fmt_clk slow] {
        if {[regexp $::fmt_late_registers $pin]} {
            lappend late $arrival
        } elseif {[string match u_bus.* $pin]} {
            lappend early $arrival
        }
    }
    set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    return [expr {$late_mean - $early_mean}]
}

set late_pins {}
foreach inst [$block getInsts] {
    if {[regexp $::fmt_late_sinks [$inst getName]]} {
        lappend late_pins [$inst findITerm CLK]
    }
}
set skew [column_skew]
set count 1
for {set added 0} {$added < $count} {incr added} {
    foreach iterm $late_pins {
        lassign [[$iterm getInst] getLocation] x y
        set name [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]
        add_buffer $block $::fmt_skew_buffer ${name}_skew_$added [$iterm getNet] [list $iterm] $x $y
    }
    if {$added == 0} {
        estimate_parasitics -placement
        set step [expr {[column_skew] - $skew}]
        set count [expr {max(1, int(round(($::fmt_column_skew - $skew) / $step)))}]
        puts [format "CTS: fmt_clk column skew %.1f ps, %.1f ps a buffer, %d buffers a sink on %d sinks" \
            $skew $step $count [llength $late_pins]]
    }
}
legalize $block
estimate_parasitics -placement
puts [format "CTS: fmt_clk second stage %.1f ps after the first" [column_skew]]

# Balance ctrl_clk to the core tree
# ctrl_clk launches and captures against core_clk, so buffers at its root
# bring its mean insertion delay up to the core tree's, plus ctrl_clk_offset.
# Most paths between the two clocks are setting copies from ctrl_clk into
# core_clk, whose hold carries the 30 ps pin skew allowance, so ctrl_clk is
# clocked a little late and their setup gives up what it does not need.
# The first buffer
# also takes the port's long wire off its driving cell, so the step is
# measured on the second, and the rest of the chain is added at once.
set core_mean [mean_clock_arrival core_clk slow]
set ctrl_mean [mean_clock_arrival ctrl_clk slow]
set gap [expr {$core_mean + $::ctrl_clk_offset - $ctrl_mean}]
set bterm [$block findBTerm ctrl_clk]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set root_net [$block findNet ctrl_clk]
set means {}
set count 2
for {set added 0} {$added < $count} {incr added} {
    add_buffer $block $::balance_buffer ctrl_clk_balance_$added $root_net [$root_net getITerms] \
        [$pin_box xMin] [expr {[$pin_box yMax] + 2000 + 1000 * $added}]
    if {$added < 2} {
        estimate_parasitics -placement
        lappend means [mean_clock_arrival ctrl_clk slow]
    }
    if {$added == 1} {
        lassign $means first second
        set step [expr {$second - $first}]
        set count [expr {min($::balance_limit, 2 + max(0, int(round(($core_mean + $::ctrl_clk_offset - $second) / $step))))}]
        puts [format "CTS: ctrl_clk gap %.1f ps, %.1f ps a buffer, %d buffers" $gap $step $count]
    }
}
legalize $block
estimate_parasitics -placement
set offset [expr {[mean_clock_arrival ctrl_clk slow] - $core_mean}]
puts [format "CTS: %d root buffers on ctrl_clk, ctrl_clk %.1f ps after core_clk" $count $offset]

# Report the trees
report_clock_skew
report_clock_tree slow
report_gated_branches core_clk slow
report_gated_branches ctrl_clk slow
report_gated_branches fmt_clk slow
report_farthest_registers
check_placement -verbose

write_db [file join $::pnr_dir 4_1_cts.odb]
