source flow/common/settings.tcl
source flow/common/scan.tcl
source flow/common/capture.tcl
source flow/wfl_part/config.tcl

load_stage $design pdn $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment

# READ CAPTURE
# The read path leaves a few hundred picoseconds for wire, so each capture flop is put in the row next
# to its DOUT pin before the rest is placed.
if {$capture_flops_near_macros} { place_capture_flops $sram_master $macro_halo_y }

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
release_capture_flops

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_band

# REPAIR
# Timing repair only sizes and buffers, so the netlist keeps the logic that synthesis proved.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/wfl_part/report.tcl
report_stage $design place

save_stage $design place
