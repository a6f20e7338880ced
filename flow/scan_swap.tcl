# Scan flop swap

source [file join [file dirname [info script]] pnr_settings.tcl]
set_thread_count $::threads
read_db [file join $::pnr_dir 2_2_pdn.odb]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for its SDFH twin
# odb refuses swapMaster between masters with different pins, so each flop
# is rebuilt under its own name with its nets and, for the cells that the
# floorplan placed, its placement. A held net is released for the swap and
# held again.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin_name]} {
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        puts "Error: no scan twin $twin_name for [$inst getName]"
        exit 1
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    set held {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        lappend nets $pin $net
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    foreach net $held {
        $net setDoNotTouch 1
    }
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "Scan: $swapped flops swapped for SDFH, scan inputs left for stitching"

global_connect

write_db [file join $::pnr_dir 3_1_scan_swap.odb]
