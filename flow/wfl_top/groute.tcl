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
global_route -allow_congestion -keep_to_tracks -verbose \
  -congestion_report_file $report_dir/congestion.rpt -guide_file $build_dir/groute/groute.guide

# TIMING ON ROUTE WIRES
estimate_parasitics -global_routing
report_stage groute

save_stage $design_name groute
