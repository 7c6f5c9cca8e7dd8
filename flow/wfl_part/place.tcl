source flow/common/settings.tcl
source flow/common/scan.tcl
source flow/common/capture.tcl
source flow/common/spares.tcl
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

# SPARE CELLS
# Band groups stand on two lines across the logic band between the SRAM rows, and edge groups in
# the pin strip along the span of the pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set band_low [expr {[$core yMin] / double($dbu)}]
set band_high [expr {[$core yMax] / double($dbu)}]
set block_x [expr {[$core xMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set block_x [expr {min($block_x, [$box xMin] / double($dbu))}]
    if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
        set band_low [expr {max($band_low, [$box yMax] / double($dbu))}]
    } else {
        set band_high [expr {min($band_high, [$box yMin] / double($dbu))}]
    }
}
set pin_low $band_high
set pin_high $band_low
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set pin_low [expr {min($pin_low, $y)}]
        set pin_high [expr {max($pin_high, $y)}]
    }
}

map_free_sites
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set spares 0
dict for {group mix} $spare_groups {
    regexp {^([a-z]+)([0-9]+)$} $group -> line index
    switch $line {
        band {
            set columns [expr {$spare_band_groups / 2}]
            set x [expr {$block_x + ($index % $columns + 0.5) * ($core_x1 - $block_x) / $columns}]
            set y [expr {$band_low + ($index / $columns + 1) * ($band_high - $band_low) / 3}]
        }
        edge {
            set x [expr {($core_x0 + $block_x) / 2}]
            set y [expr {$pin_low + ($index + 0.5) * ($pin_high - $pin_low) / $spare_edge_groups}]
        }
    }
    incr spares [place_spare_group $group $mix $x $y]
}
global_connect
puts "spares: $spares cells in [dict size $spare_groups] groups"
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/wfl_part/report.tcl
report_stage $design place

save_stage $design place
