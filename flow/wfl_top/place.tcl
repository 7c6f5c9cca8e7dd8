source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
source flow/common/capture.tcl
open_top_stage pdn
read_top_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set partition_names [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  $inst getName
}]]

# PORT BUFFERS
buffer_ports -inputs -outputs

# CLUSTER GEOMETRY
set core [$block getCoreArea]
set part_width [micron [[[$block findInst [lindex $partition_names 0]] getMaster] getWidth]]
set sram_top 0
set cluster_bottom [micron [$core yMax]]
set channel_west [micron [$core xMax]]
set channel_east [micron [$core xMin]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $sram_master} {
    set sram_top [expr {max($sram_top, [micron [$box yMax]] + $sram_halo)}]
  } elseif {$master eq $part_master} {
    set cluster_bottom [expr {min($cluster_bottom, [micron [$box yMin]] - $macro_halo_y)}]
    if {[$inst getOrient] in {R0 MX}} {
      set channel_west [expr {min($channel_west, [micron [$box xMax]])}]
    } else {
      set channel_east [expr {max($channel_east, [micron [$box xMin]])}]
    }
  }
}
set band_y [expr {($sram_top + $cluster_bottom) / 2}]
set sync_x [expr {($channel_west + $channel_east) / 2}]
set sync_y [expr {$cluster_bottom - $sync_box / 2}]
set west_end [expr {([micron [$core xMin]] + $channel_west - $part_width) / 2}]
set east_end [expr {([micron [$core xMax]] + $channel_east + $part_width) / 2}]

# REGIONS
# A region holds the cells given to it and keeps every other cell out.
proc cell_area {cells} {
  set area 0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  return $area
}

proc hold_in_region {name cells x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "region %s: %d registers, %.0f um2, x %.2f to %.2f, y %.2f to %.2f um" \
          $name [llength $cells] [cell_area $cells] $x0 $x1 $y0 $y1]
}

# DOCK REGIONS
# The registers that meet a partition's pins sit in the strip right in front of
# those pins, so every partition port reaches its dock register over the same
# short distance in all four placements. The rest of each dock follows them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set part [$inst getName]
  set registers {}
  set pin_low {}
  set pin_high {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$mterm getName] in {clk rst_n scan_en test_mode} || [regexp {^(part_id|scan_)} [$mterm getName]]} {
      continue
    }
    lappend registers {*}[registers_at [get_pins $part/[$mterm getName]] [$mterm getIoType]]
    set pin [$iterm getBBox]
    set pin_low [expr {$pin_low eq "" ? [micron [$pin yMin]] : min($pin_low, [micron [$pin yMin]])}]
    set pin_high [expr {$pin_high eq "" ? [micron [$pin yMax]] : max($pin_high, [micron [$pin yMax]])}]
  }
  set registers [lsort -unique $registers]

  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [micron [$core xMin]]
    set x1 [expr {[micron [$box xMin]] - $macro_halo_x}]
  } else {
    set x0 [expr {[micron [$box xMax]] + $macro_halo_x}]
    set x1 [micron [$core xMax]]
  }
  set height [expr {max($pin_high - $pin_low + 2 * $dock_margin, [cell_area $registers] / (($x1 - $x0) * $dock_density))}]
  set middle [expr {($pin_low + $pin_high) / 2}]
  set y0 [expr {max([micron [$box yMin]], floor(($middle - $height / 2) / $row_height) * $row_height)}]
  set y1 [expr {min([micron [$box yMax]], ceil(($middle + $height / 2) / $row_height) * $row_height)}]
  hold_in_region ${part}_dock $registers $x0 $y0 $x1 $y1
}

# RESET SYNCHRONIZER
# The synchronizer that releases the core reset sits in the band below the
# crossing of the channels, the middle of its loads, so that the release reaches
# every partition and dock within the cycle.
set sync_cells {}
foreach cell [get_fanin -to [get_pins u_part0/rst_n] -startpoints_only -only_cells -trace_arcs all] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    continue
  }
  lappend sync_cells $inst
  foreach earlier [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only -only_cells] {
    set first [$block findInst [get_full_name $earlier]]
    if {$first ne "NULL"} {
      lappend sync_cells $first
    }
  }
}
if {$sync_cells eq ""} {
  error "no register releases the partitions' reset"
}
hold_in_region reset_sync [lsort -unique $sync_cells] [snap [expr {$sync_x - $sync_box / 2}] $site_width] \
  [expr {$cluster_bottom - $sync_box}] [snap [expr {$sync_x + $sync_box / 2}] $site_width] $cluster_bottom

# RESET BRANCHES
# The synchronizer's output drives five buffers held beside it: one for the
# top's own reset loads and one for each partition, so that no partition's
# release waits behind a tree of top loads. That short net is left as it is.
set reset_net [lindex [get_nets -of_objects [get_pins u_part0/rst_n]] 0]
set partition_resets {}
set top_resets {}
foreach pin [get_pins -of_objects $reset_net -filter "direction == input"] {
  if {[string match */rst_n [get_full_name $pin]] && [get_full_name [get_cells -of_objects $pin]] in $partition_names} {
    lappend partition_resets $pin
  } else {
    lappend top_resets $pin
  }
}
set held [list [insert_buffer -buffer_cell $route_buffer_cell -load_pins $top_resets \
                  -buffer_name top_reset -net_name top_reset -location [list $sync_x $sync_y]]]
foreach pin $partition_resets {
  set part [get_full_name [get_cells -of_objects $pin]]
  lappend held [insert_buffer -buffer_cell $route_buffer_cell -load_pins $pin \
                  -buffer_name ${part}_reset -net_name ${part}_reset -location [list $sync_x $sync_y]]
}
set_dont_touch $reset_net

# LONG ROUTES
# Nets between a partition on one side of the die and a port or the reset
# synchronizer elsewhere run along the queue band and up the partition's own
# strip, whose rows can take repeaters; the partitions and channels between
# cannot. A buffer held at the band's end on the partition's side splits each
# such net into those two legs.
foreach part $partition_names {
  set inst [$block findInst $part]
  set east [expr {[$inst getOrient] in {MY R180}}]
  set x [expr {$east ? $east_end : $west_end}]
  set pins [list [get_pins $part/rst_n]]
  if {$east} {
    lappend pins {*}[get_pins $part/scan_in*]
    foreach pin [get_pins $part/scan_out*] {
      lappend pins {*}[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    }
  }
  foreach pin $pins {
    set name [string map {/ _ [ _ ] {}} [get_full_name $pin]]_band
    lappend held [insert_buffer -buffer_cell $route_buffer_cell -load_pins $pin \
                    -buffer_name $name -net_name $name -location [list $x $band_y]]
  }
}
set_dont_touch $held
set held [lmap cell $held {$block findInst [get_full_name $cell]}]
foreach cell $held {
  $cell setPlacementStatus FIRM
}

# READ CAPTURE
# The queue SRAMs' read data leaves a few hundred picoseconds for wire, so each
# capture flop starts in the row next to its DOUT pin.
place_capture_flops $sram_master $sram_halo

# GLOBAL PLACEMENT
# Repairs wait until the placer is done: buffers that it adds on the way are
# left where nets cross the partitions, and legalizing moves them far.
global_placement -timing_driven -routability_driven -density $place_density -overflow $place_overflow \
  -keep_resize_below_overflow 0
release_capture_flops
foreach cell $held {
  $cell setPlacementStatus PLACED
}

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_band

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage place

save_stage $design_name place
