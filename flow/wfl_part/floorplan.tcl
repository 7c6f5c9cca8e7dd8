source flow/common/settings.tcl
source flow/common/scan.tcl
source flow/wfl_part/config.tcl

read_libraries
read_verilog build/$design/synth/synth.v
link_design $design
read_sdc $sdc_func

# OUTLINE
# Width and height stay on the site and row grid, so that every pin is on a track in all four orientations.
foreach {size step} [list $die_width $site_width $die_height $row_height] {
    set steps [expr {$size / $step}]
    if {abs($steps - round($steps)) > 1e-6} { error "floorplan: $size is not a multiple of $step" }
}
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SCAN FLOPS
# Swapped before the power grid, which the swap can't follow.
swap_scan_flops $scan_enable $scan_keep_plain
connect_gate_test_enables $scan_enable

# MACROS
# Lane L's two ways sit in column L, counted from the west edge of the macro block, which is pushed east
# so that the pin-side logic has the west strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {lane[^0-9]*([0-9]+).*way[^0-9]*([0-9]+)} $name -> lane way]} {
        error "floorplan: $name belongs to no lane and way"
    }
    lappend macros [list $lane $way $name]
}
set lanes [expr {[tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 0 }]] + 1}]
if {[llength $macros] != 2 * $lanes} { error "floorplan: [llength $macros] SRAMs for $lanes lanes" }

proc snap {value step} { expr {round($value / $step) * $step} }

set block_width [expr {$lanes * $sram_width + ($lanes - 1) * $macro_gap}]
set block_x [snap [expr {$core_x1 - $block_width}] $site_width]
if {$block_x + $block_width > $core_x1} { set block_x [expr {$block_x - $site_width}] }
set north_y [expr {$core_y1 - $sram_height}]
set north_y [expr {floor($north_y / $row_height) * $row_height}]
set south_y $core_margin_y

foreach macro $macros {
    lassign $macro lane way name
    set orient [lindex [lsearch -inline -index 0 $macro_orientations way$way] 1]
    set x [snap [expr {$block_x + $lane * ($sram_width + $macro_gap)}] $site_width]
    set y [expr {$way == 0 ? $north_y : $south_y}]
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "floorplan: $name lane $lane way $way at $x $y $orient"
}

# KEEP-OUTS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($core_x1 - $core_margin_x) * ($core_y1 - $core_margin_y)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f %%" \
    $cell_area $macro_area $core_area $utilization]

save_stage $design floorplan
