source flow/common/settings.tcl
source flow/common/scan.tcl
source flow/wfl_part/config.tcl
source flow/wfl_part/report.tcl

set ::clock_tree_built 1
load_stage $design cts $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
time_scan_paths $scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PORT DIODES
# The top's wires end on the partition's pins, and the abstract gives the top no antenna figures for
# them. Each input therefore gets a diode beside the cell that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_master]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set inst [odb::dbInst_create $block $diode "port_diode_[incr diodes]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
puts "route: $diodes port diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Detailed routing starts only from global routes without overflow and with setup nearly met. The
# router accepts an edge over its adjusted capacity where real tracks are free, and reports it.
set congestion_report [stage_dir $design route]/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "route: global routes overflow, see $congestion_report"
}
estimate_parasitics -global_routing
report_stage $design route global
if {[worst_slack -max -corner slow] < $route_setup_floor} {
    error "route: setup misses by [worst_slack -max -corner slow] ns on global routes, beyond $route_setup_floor"
}

# ANTENNAS
repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
check_antennas

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTE
set drc_report [stage_dir $design route]/drc.rpt
detailed_route -output_drc $drc_report

# ROUTED REPAIR
# Routing takes most of the hold margin that the tree stage left at the SRAM write ports, so hold is
# repaired again on extracted wires, and the touched nets are routed again.
hook_routed_repair $rcx_rules 0 $setup_margin $hold_margin $drc_report
hook_route_check $drc_report
check_antennas -report_file [stage_dir $design route]/antenna.rpt

save_stage $design route

# REPORTS
hook_extract $rcx_rules
report_stage $design route
report_clock_arrivals $sram_master
