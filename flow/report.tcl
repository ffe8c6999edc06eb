# paths, limits and area of a stage, by corner
proc stage_reports {stage} {
    set dir $::env(REPORT_DIR)
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $dir/${stage}_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $dir/${stage}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_limits.rpt

    set summary [open $dir/${stage}_slack.rpt w]
    foreach corner $::env(CORNERS) {
        foreach {side check} {max setup min hold} {
            with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 3 }
            puts $summary "$check, $corner corner"
            puts $summary $text
        }
    }
    foreach side {max min} {
        with_output_to_variable text { report_tns -$side -digits 3 }
        puts $summary $text
    }
    with_output_to_variable text { report_design_area }
    puts $summary $text
    close $summary
}
