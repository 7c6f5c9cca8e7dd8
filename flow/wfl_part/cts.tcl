source flow/common/settings.tcl
source flow/common/scan.tcl
source flow/common/capture.tcl
source flow/wfl_part/config.tcl
source flow/wfl_part/report.tcl

load_stage $design place $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
hold_capture_flops $sram_master

# CLOCK TREE
# The tree starts at the root gate's output. The SRAM clock pins get a negative latency, which the tree
# builds as real skew: the read path from DOUT has little margin, and an early macro clock also eases
# hold into the write port.
set block [ord::get_db_block]
set root_net [[[$block findInst u_clock_gate.u_cell] findITerm GCLK] getNet]
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name =~ ?_CLK"]
set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins
hook_clock_tree $cts_max_skew -clk_nets [$root_net getName] \
    -sink_clustering_size $cts_cluster_size

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
time_scan_paths $scan_enable

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin

# DETAILED PLACEMENT
release_capture_flops
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage $design cts
report_clock_arrivals $sram_master
report_capture_distance $sram_master

save_stage $design cts
