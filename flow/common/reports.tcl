# Stage reports

# Print area, setup and hold over all corners, then the worst ends of each
# corner, so that the run records can quote them
proc report_stage {corners} {
    report_design_area
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    foreach corner $corners {
        puts "corner $corner"
        report_checks -path_delay max -corner $corner -format end -group_path_count 3
        report_checks -path_delay min -corner $corner -format end -group_path_count 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
