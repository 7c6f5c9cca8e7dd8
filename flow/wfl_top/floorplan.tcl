source flow/wfl_top/session.tcl

# NETLIST
read_top_views
if {![file exists $netlist_file]} {
  error "missing netlist $netlist_file"
}
read_verilog $netlist_file
link_design $design_name
read_top_constraints

# DIE AND ROWS
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# SCAN FLOPS
swap_scan_flops $scan_enable $scan_keep_plain
connect_gate_test_enables $scan_enable

# PARTITION CLUSTER
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected four instances of $part_master, found [llength $partitions]"
}
set part_master_db [[lindex $partitions 0] getMaster]
set part_width [micron [$part_master_db getWidth]]
set part_height [micron [$part_master_db getHeight]]
if {[dbu $part_width] % [dbu $site_width] != 0 || [dbu $part_height] % [dbu $row_height] != 0} {
  error "$part_master is $part_width x $part_height um, not whole sites and rows"
}
if {[dbu $channel_x] % [dbu $site_width] != 0 || [dbu $channel_y] % [dbu $row_height] != 0} {
  error "channels of $channel_x and $channel_y um are not whole sites and rows"
}

# Columns and rows of the cluster sit on whole sites and rows from the core
# corner, so the partition pins land on the top's tracks in every orientation.
set west_x [expr {$core_x0 + [snap $west_strip $site_width]}]
set east_x [expr {$west_x + $part_width + $channel_x}]
set north_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $part_height) / $row_height) * $row_height}]
set south_y [expr {$north_y - $channel_y - $part_height}]
set east_strip [expr {$core_x1 - $east_x - $part_width}]
set band_height [expr {$south_y - $core_y0}]
puts [format "cluster: west strip %.2f um, east strip %.2f um, queue band %.2f um" \
        $west_strip $east_strip $band_height]
if {$east_strip < $west_strip / 2 || $band_height < 240} {
  error "die $die_width x $die_height um leaves no room for the strips and the queue band"
}

array set placement {
  0 {west north R0}
  1 {west south MX}
  2 {east north MY}
  3 {east south R180}
}
foreach inst $partitions {
  set name [$inst getName]
  if {![regexp {([0-3])$} $name -> index]} {
    error "cannot tell the bank group of $name"
  }
  lassign $placement($index) column row orientation
  place_inst -name $name -location [list [set ${column}_x] [set ${row}_y]] \
    -orientation $orientation -status FIRM
  puts [format "placed %s at (%.2f, %.2f) %s" $name [set ${column}_x] [set ${row}_y] $orientation]
}

# QUEUE SRAMS
# The hard-fail pair is told from the host-log pair by the hierarchy that it
# shares with the registers driving hf_valid.
proc common_depth {a b} {
  set depth 0
  foreach x [split $a .] y [split $b .] {
    if {$x ne $y} {
      break
    }
    incr depth
  }
  return $depth
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 4} {
  error "expected four $sram_master at the top, found [llength $srams]"
}
set hard_driver {}
foreach cell [get_fanin -to [get_ports hf_valid] -startpoints_only -only_cells] {
  if {[get_full_name $cell] ne ""} {
    set hard_driver [get_full_name $cell]
  }
}
set ranked {}
foreach name $srams {
  lappend ranked [list $name [common_depth $name $hard_driver]]
}
set ranked [lsort -integer -decreasing -index 1 $ranked]
set hard_srams [lsort [lmap item [lrange $ranked 0 1] {lindex $item 0}]]
set log_srams [lsort [lmap item [lrange $ranked 2 3] {lindex $item 0}]]
if {[lindex $ranked 1 1] == [lindex $ranked 2 1]} {
  error "cannot tell the hard-fail SRAMs from $hard_driver"
}

set sram_master_db [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [micron [$sram_master_db getWidth]]
set x [expr {$core_x1 - $sram_halo}]
foreach name [lreverse [concat $log_srams $hard_srams]] {
  set x [expr {floor(($x - $sram_width) / $site_width) * $site_width}]
  place_inst -name $name -location [list $x $core_y0] -orientation MX -status FIRM
  puts [format "placed %s at (%.2f, %.2f) MX" $name $x $core_y0]
  set x [expr {$x - $sram_gap}]
}

# KEEP-OUTS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $part_master $sram_master]} {
    continue
  }
  set halo [expr {$master eq $sram_master ? $sram_halo : $macro_halo_x}]
  set box [$inst getBBox]
  create_blockage -region [list [expr {max(0, [micron [$box xMin]] - $halo)}] \
                                [expr {max(0, [micron [$box yMin]] - $halo)}] \
                                [expr {min($die_width, [micron [$box xMax]] + $halo)}] \
                                [expr {min($die_height, [micron [$box yMax]] + $halo)}]]
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The row pieces left between the queue SRAMs and east of the last one lie
# wholly under the SRAM keep-outs. They go, so that the TopMetal1 straps need
# not land on their rails.
foreach row [$block getRows] {
  if {[micron [[$row getBBox] dx]] < 2 * $sram_halo + $sram_gap} {
    odb::dbRow_destroy $row
  }
}

# CHANNELS
# The channels carry routes, and repeaters on the nets that cross them. Their rows go but for a few
# in the arms of the channel between the partition rows, and blockages keep the placer out of the
# rest.
proc close_channel {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1] ||
        [$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1]} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set left [expr {([dbu $x0] - [$box xMin]) / $site_width}]
    set right_x [expr {[$box xMin] + ((([dbu $x1] - [$box xMin]) + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {([$box xMax] - $right_x) / $site_width}]
    set ::row_orient([$box yMin]) $orient
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $site_width
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x [$box yMin] $orient HORIZONTAL $right $site_width
    }
  }
}
set channel_y0 [expr {$south_y + $part_height}]
close_channel [expr {$west_x + $part_width}] $south_y $east_x [expr {$north_y + $part_height}]
close_channel $west_x $channel_y0 [expr {$east_x + $part_width}] $north_y

# REPEATER ROWS
# The west arm's rows run its whole length, under the records' rises; the east arm's start at the
# crossing, which they leave free for the vertical routes.
set repeater_y0 [expr {$channel_y0 + [lindex $repeater_rows 0] * $row_height}]
set repeater_y1 [expr {$channel_y0 + ([lindex $repeater_rows end] + 1) * $row_height}]
set repeater_windows [list \
  [list $west_x $repeater_y0 [expr {$west_x + $part_width}] $repeater_y1] \
  [list $east_x $repeater_y0 [expr {$east_x + [snap $repeater_east_reach $site_width]}] $repeater_y1]]
set site_db [[lindex [$block getRows] 0] getSite]
set count 0
foreach window $repeater_windows side {west east} {
  lassign $window x0 y0 x1 y1
  foreach index $repeater_rows {
    set y [dbu [expr {$channel_y0 + $index * $row_height}]]
    odb::dbRow_create $block repeater_${side}_$index $site_db [dbu $x0] $y $row_orient($y) HORIZONTAL \
      [expr {[dbu [expr {$x1 - $x0}]] / [$site_db getWidth]}] [$site_db getWidth]
    incr count
  }
}
puts [format "repeater rows: %d, y %.2f to %.2f um, west arm x %.2f to %.2f, east arm x %.2f to %.2f" $count \
        $repeater_y0 $repeater_y1 [lindex $repeater_windows 0 0] [lindex $repeater_windows 0 2] \
        [lindex $repeater_windows 1 0] [lindex $repeater_windows 1 2]]

# The blockages cover each channel but the repeater rows.
create_blockage -region [list [expr {$west_x + $part_width}] $south_y $east_x [expr {$north_y + $part_height}]]
set channel_x1 [expr {$east_x + $part_width}]
create_blockage -region [list $west_x $channel_y0 $channel_x1 $repeater_y0]
create_blockage -region [list $west_x $repeater_y1 $channel_x1 $north_y]
create_blockage -region [list [lindex $repeater_windows 1 2] $repeater_y0 $channel_x1 $repeater_y1]

# UTILIZATION
# The top's cells over the core that the partitions, the SRAMs and the channels
# leave.
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set channel_area [expr {$channel_x * (2 * $part_height + $channel_y) + $channel_y * 2 * $part_width}]
set top_core [expr {[micron [$core dx]] * [micron [$core dy]] - $block_area - $channel_area}]
puts [format "utilization: cells %.0f um2 over %.0f um2 of top core, %.1f %%" \
        $cell_area $top_core [expr {100.0 * $cell_area / $top_core}]]

save_stage $design_name floorplan
