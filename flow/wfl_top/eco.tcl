source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
open_top_stage route
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# VIOLATIONS LEFT BY THE ROUTER
# The router can end with a few markers where routes over the SRAM row change
# layers. Every signal net named in a marker loses its wires and is routed
# again from a fresh global route, with the rest of the layout fixed.
set report_dir $build_dir/eco/reports
file mkdir $report_dir
set before $report_dir/drc_before.rpt
hook_route_check $before
set block [ord::get_db_block]
set nets {}
set file [open $before]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
close $file
puts "eco: [llength $nets] nets to route again"

if {[llength $nets]} {
  global_route -start_incremental -allow_congestion
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/drc.rpt
}

# ANTENNAS
# The AXI port nets and the record nets run down the channels under
# dont_touch, which kept repair off them and also keeps the router's antenna
# cure away. No repair follows, so the hold is lifted here.
if {[check_antennas] > 0} {
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $report_dir/drc.rpt
}
hook_route_check $report_dir/drc.rpt
check_antennas -report_file $report_dir/antenna.rpt

save_stage $design_name eco

# REPORTS
hook_extract $rcx_rules $signoff_capacitance_share
report_stage eco
