# STAGE REPORT
# Setup is judged at the slow corner and hold at the fast one, as in sign-off.
proc report_stage {design stage} {
    set file [stage_dir $design $stage]/timing.rpt
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $file
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    check_setup
    puts "report: paths in $file"
}
