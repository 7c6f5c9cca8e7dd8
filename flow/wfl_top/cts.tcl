source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
source flow/common/capture.tcl
open_top_stage groute
read_top_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
hold_capture_flops $sram_master

# CLOCK TREES
# core_clk reaches the four partition pins, whose views give the partition's
# own insertion delay, so the tree clocks them that much earlier than the top's
# registers. The queue SRAMs get their clock early, as in the partition,
# because the read path from DOUT has little margin. axi_clk gets a tree of
# its own from its port.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name =~ ?_CLK"]
set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -latency_as_skew \
  -apply_ndr $cts_ndr

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
time_scan_paths $scan_enable

# SRAM INPUT DELAYS
# The queue SRAMs ask about 0.4 ns of hold on their inputs at the fast corner.
# Repair would string buffers beside the pins, in the row through which every
# route to the SRAM row passes, so each pin short of hold gets one delay cell
# at its driver instead.
estimate_parasitics -placement
set delayed 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
  insert_buffer -buffer_cell $sram_hold_cell -load_pins $pin -location [list [micron [$box xCenter]] [micron [$box yCenter]]] \
    -buffer_name sram_hold_$delayed -net_name sram_hold_$delayed
  incr delayed
}
puts "cts: $delayed SRAM inputs get a delay cell"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin

# DETAILED PLACEMENT
release_capture_flops
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_arrivals $sram_master

save_stage $design_name cts
