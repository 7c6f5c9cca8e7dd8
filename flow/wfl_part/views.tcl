source flow/common/settings.tcl
source flow/common/scan.tcl
source flow/wfl_part/config.tcl

# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
set corner $env(VIEW_CORNER)
set view_dir [stage_dir $design views]
set ::clock_tree_built 1
load_stage $design final $view_dir/$design.sdc [dict create $corner [dict get $view_libs $corner]]
set_propagated_clock [all_clocks]

# The scan enable is left free, so that the view also carries the chains' checks for shift.
time_scan_paths $scan_enable

# PARASITICS
# The corner's SPEF from flow/common/spef.tcl, extracted and scaled as sign-off does it. The router's
# own extraction gives the wires less resistance, and left the slow view's clock tree 82 ps early.
set spef build/$design/spef/${design}_$corner.spef
if {![file exists $spef]} { error "views: missing $spef" }
read_spef $spef

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
