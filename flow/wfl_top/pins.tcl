source flow/wfl_top/session.tcl
open_top_stage floorplan
suppress_message PPL 70

proc ports_of {args} {
  set names {}
  foreach pattern $args {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {$found eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Pins of a group follow each other along one edge, in the order given, taking
# the layers in turn, so that neighbours on one layer are two steps apart.
proc place_pin_group {ports edge start step layers} {
  global die_width die_height
  set position $start
  set turn 0
  foreach port $ports {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr turn
  }
  return $position
}

# CLUSTER EDGES
set block [ord::get_db_block]
set west_edge {}
set east_edge {}
set south_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0   { set west_edge [micron [$box xMax]] }
    MX   { set south_bottom [micron [$box yMin]] }
    MY   { set east_edge [micron [$box xMin]] }
  }
}
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_top [expr {max($sram_top, [micron [[$inst getBBox] yMax]])}]
  }
}

# WEST EDGE
# The ingress stands in the band corner west of the SRAMs, and its pins face it. The test ports
# face the corner below, beside the SRAM row. Both reach their logic over rows that take repeaters,
# and neither crosses the west strip.
set ingress [ports_of in_ready in_valid in_data*]
set start [snap [expr {($sram_top + $south_bottom) / 2 - [llength $ingress] * $pin_step_x / 2}] $track_pitch]
place_pin_group $ingress west $start $pin_step_x $pin_layers_x

set test [ports_of scan_en test_mode scan_in* scan_out*]
set test_start [snap [expr {$sram_top / 2 - [llength $test] * $pin_step_x / 2}] $track_pitch]
place_pin_group $test west $test_start $pin_step_x $pin_layers_x

# EAST EDGE
set hard [ports_of hf_ready hf_valid hf_data*]
set start [snap [expr {($sram_top + $south_bottom) / 2 - [llength $hard] * $pin_step_x / 2}] $track_pitch]
set next [place_pin_group $hard east $start $pin_step_x $pin_layers_x]
set log [ports_of hl_ready hl_valid hl_data*]
place_pin_group $log east [snap [expr {$next + 4.2}] $track_pitch] $pin_step_x $pin_layers_x

# NORTH EDGE
# The clock, the reset and the AXI4-Lite port enter above the channel between the partition
# columns, where their nets run down to the queue band with nothing in their way. The register
# file stands in the band, so its traffic to the class counts and the sweep control stays out of
# the east strip.
set north [ports_of clk rst_n axi_clk axi_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*]
set north_step [expr {$pin_step_y / 2}]
set channel_centre [expr {($west_edge + $east_edge) / 2}]
set start [snap [expr {$channel_centre - ([llength $north] - 1) * $north_step / 2}] $site_width]
set end [expr {[place_pin_group $north north $start $north_step $pin_layers_y] - $north_step}]
if {$start < $west_edge - $north_pin_overhang || $end > $east_edge + $north_pin_overhang} {
  error [format "north pins from %.2f to %.2f um stand too far beyond the channel" $start $end]
}

# UNPLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne ""} {
  error "ports without a pin: $unplaced"
}

save_stage $design_name pins
