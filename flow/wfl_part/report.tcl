# STAGE REPORT
# Setup is judged at the slow corner and hold at the fast one, as in sign-off; both corners are listed.
proc report_stage {design stage {name timing}} {
    set file [stage_dir $design $stage]/$name.rpt
    report_design_area
    foreach corner [dict keys $::corner_libs] {
        puts [format "report: %s corner setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $file
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    check_setup
    puts "report: paths in $file"
}

# CLOCK ARRIVALS
# Mean arrival at the registers against that at the SRAM clock pins, from the late and early latency.
proc report_clock_arrivals {sram_master} {
    set registers {}
    set macros {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    foreach corner [dict keys $::corner_libs] {
        set means {}
        foreach group [list $registers $macros] {
            set sum 0.0
            foreach pin $group {
                with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
                if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    set sum [expr {$sum + ($early + $late) / 2}]
                }
            }
            lappend means [expr {$sum / max(1, [llength $group])}]
        }
        lassign $means register_mean macro_mean
        puts [format "report: %s corner clock at registers %.3f ns, at SRAMs %.3f ns, SRAMs %.3f ns ahead" \
            $corner $register_mean $macro_mean [expr {$register_mean - $macro_mean}]]
    }
    report_clock_skew
}
