# SRAM clock gate enable paths

# Times one routed database at one corner in func mode under the
# constraints of GRADE (800 or 900) and prints, for each SRAM, the setup
# and hold slack at its clock gate's enable, where there is a gate, and at
# its ce_in pin. GATE_DB is
# the database, GATE_SPEF its parasitics, GATE_CORNER slow (the default),
# typical or fast. It is a report for the run records, not a check.

source [file join [file dirname [info script]] .. flow route_settings.tcl]

set corner slow
if {[info exists ::env(GATE_CORNER)] && $::env(GATE_CORNER) ne ""} {
    set corner $::env(GATE_CORNER)
}
foreach lib $::liberty($corner) {
    read_liberty $lib
}
read_db $::env(GATE_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GATE_SPEF)] 1]
read_spef $::env(GATE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::sdc_file

# Report each SRAM
proc slack_text {pin kind} {
    set value [get_property [get_pins $pin] $kind]
    if {$value eq "INF"} {
        return "none"
    }
    return [format "%.1f" $value]
}

puts "Slack in ps at $corner, GRADE $::env(GRADE)"
puts [format "%-28s %12s %12s %12s %12s" SRAM "gate setup" "gate hold" "ce_in setup" "ce_in hold"]
set names {}
foreach cell [get_cells -hierarchical *u_sram] {
    lappend names [get_full_name $cell]
}
foreach inst [lsort $names] {
    set gate [regsub {u_sram$} $inst u_clock_gate.u_cell]
    set gate_setup none
    set gate_hold none
    if {[llength [get_cells -quiet $gate]]} {
        set gate_setup [slack_text $gate/ENA slack_max]
        set gate_hold [slack_text $gate/ENA slack_min]
    }
    puts [format "%-28s %12s %12s %12s %12s" $inst $gate_setup $gate_hold \
        [slack_text $inst/ce_in slack_max] [slack_text $inst/ce_in slack_min]]
}
