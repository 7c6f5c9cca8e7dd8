source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
open_top_stage place
read_top_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL ROUTE
# The route is kept even where it overflows, so that its congestion report and
# picture can show where; the overflow count decides whether routing goes on.
set report_dir $build_dir/groute/reports
file mkdir $report_dir
hook_global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt

# REPAIR ON ROUTE WIRES
# Placement repair judges a net by its Steiner length. The route's detours round
# crowded gcells have cost long paths up to a nanosecond more, so slew and setup
# are repaired again on the route's wires, and the nets that repair touched are
# routed anew. A second round catches the new detours of the first.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin $route_slew_margin
  repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
  detailed_placement
  global_route -end_incremental -allow_congestion
}
check_placement
write_guides $build_dir/groute/groute.guide

# TIMING ON ROUTE WIRES
estimate_parasitics -global_routing
report_stage groute

save_stage $design_name groute
