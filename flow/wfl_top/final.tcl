source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
open_top_stage eco
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
if {[check_antennas] > 0} {
  error "final: antenna violations"
}
set drc_report $build_dir/final/drc.rpt
hook_route_check $drc_report
if {[file size $drc_report] > 0} {
  error "final: router violations, see $drc_report"
}

# DATABASE AND NETLIST
save_stage $design_name final
write_verilog -remove_cells $fill_masters $build_dir/final/final.v

# REPORTS
# Timed on sign-off's parasitics at each corner, from the DEF just written. The extraction reads the
# partitions' abstract from the same views as this session.
set ::env(WFL_PART_VIEWS) $part_view_dir
hook_corner_parasitics $design_name $build_dir/final/final.def [dict keys $corner_libs] $build_dir/final
report_stage final
report_clock_arrivals $sram_master
