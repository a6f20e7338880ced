# Stage timing report

# Report setup at the slow corner, hold at the fast one, and the electrical
# limits, area and cell count
proc report_stage_timing {} {
    foreach {delay corner} {max slow min fast} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set worst [get_property [find_timing_paths -path_delay $delay -corner $corner -path_group $name] slack]
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $name \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [get_property $path slack]}]
                incr failing
            }
            puts [format "Timing %-8s %s %-4s: worst slack %8.1f ps, TNS %10.1f ps, %d failing endpoints" \
                $name $delay $corner $worst $total $failing]
        }
    }
    report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner fast -group_path_count 2 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts [format "Electrical: %d slew, %d capacitance and %d fanout violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            incr cells
        }
    }
    puts "Cells: $cells placed, without taps and fill"
    report_design_area
}
