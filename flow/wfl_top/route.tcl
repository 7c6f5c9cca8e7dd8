source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
source flow/common/routes.tcl
open_top_stage clock
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
time_scan_paths $scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set report_dir $build_dir/route/reports
file mkdir $report_dir

# DETAILED ROUTE
# The clock stage left the cells placed, the fill in and the clock nets
# routed. Every signal net is routed around the clock nets, which keep their
# wires.
set clock_nets [lmap net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set net
}]
set views [list $block_lefs [concat {*}[lmap corner [array names part_lib] {list $corner $part_lib($corner)}]]]
set drc_report [route_holding $report_dir detailed $clock_nets $views $sdc_file $min_routing_layer-$max_routing_layer]
hook_route_check $drc_report
check_antennas -report_file $report_dir/antenna.rpt

# Repair on the routed wires is left to the ECO stage, which reads sign-off's
# parasitics and routes around the clock nets too. The long nets and the
# repeaters held through the channels stay held: without the wires' own
# repair ahead of it, that round took the repeaters off a settings net and
# strung weak inverters in their place (-2.1 ns, clock-trial-1).

save_stage $design_name route

# REPORTS
hook_extract $rcx_rules $signoff_capacitance_share
report_stage route
report_clock_arrivals $sram_master
