source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
source flow/common/capture.tcl
source flow/common/spares.tcl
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
  puts [format "region %s: %d cells, %.0f um2, x %.2f to %.2f, y %.2f to %.2f um" \
          $name [llength $cells] [cell_area $cells] $x0 $x1 $y0 $y1]
}

# UNITS
# Synthesis leaves a unit's name on its registers only. A cell that meets the
# registers of one unit alone, directly or through such cells, joins that unit.
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> unit]} { return $unit }
  return ""
}

proc label_units {fanout_limit rounds} {
  set block [ord::get_db_block]
  array set label {}
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
      set label([$inst getName]) $unit
    } else {
      lappend free $inst
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set added {}
    foreach inst $free {
      set name [$inst getName]
      if {[info exists label($name)]} continue
      set units {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [$net getITerms]
        if {[llength $others] > $fanout_limit} continue
        foreach other $others {
          set other_name [[$other getInst] getName]
          if {$other_name eq $name} continue
          if {[info exists label($other_name)]} { dict incr units $label($other_name) }
        }
      }
      if {[dict size $units] == 1} { lappend added $name [lindex [dict keys $units] 0] }
    }
    if {![llength $added]} break
    foreach {name unit} $added { set label($name) $unit }
  }
  return [array get label]
}

# UNIT REGIONS
# Every dock, with the logic that serves it alone, fills the strip beside its
# partition, from the band or the core's edge to the channel between the rows.
# The ingress stands in the band corner west of the SRAMs, so that the west
# strip holds only the two west docks. The register file stands in the band at
# the foot of the channel between the columns, down which the nets of its pins
# run. The rest is left to the band.
array set unit_label [label_units $unit_fanout_limit 8]
array set unit_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists unit_label($name)]} {
    lappend unit_cells($unit_label($name)) $inst
  }
}

set channel_low [micron [$core yMax]]
set channel_high [micron [$core yMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {MX R180}} {
    set channel_low [micron [$box yMax]]
  } else {
    set channel_high [micron [$box yMin]]
  }
}
set channel_level [expr {($channel_low + $channel_high) / 2}]
set west_x0 [micron [$core xMin]]
set west_x1 [expr {$channel_west - $part_width - $macro_halo_x}]
set east_x0 [expr {$channel_east + $part_width + $macro_halo_x}]
set east_x1 [micron [$core xMax]]
set strip_bottom [expr {$cluster_bottom + $macro_halo_y}]
set strip_top [micron [$core yMax]]

proc row_floor {y} { expr {floor($y / $::row_height) * $::row_height} }
proc row_ceil {y} { expr {ceil($y / $::row_height) * $::row_height} }

set corner_x1 [micron [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set corner_x1 [expr {min($corner_x1, [micron [[$inst getBBox] xMin]] - $sram_halo)}]
  }
}
set ingress_height [expr {[cell_area $unit_cells(u_ingress)] / (($corner_x1 - $west_x0) * $unit_density)}]
set ingress_y0 [row_floor [expr {$cluster_bottom - $ingress_height}]]
set axi_y0 [row_ceil $sram_top]
set axi_y1 [row_floor [expr {$cluster_bottom - $sync_box}]]
set axi_width [expr {[cell_area $unit_cells(u_axi_regs)] / (($axi_y1 - $axi_y0) * $axi_density)}]
set axi_x0 [snap [expr {$sync_x - $axi_width / 2}] $site_width]
set axi_x1 [snap [expr {$sync_x + $axi_width / 2}] $site_width]

foreach {unit x0 y0 x1 y1} [list \
    u_ingress $west_x0 $ingress_y0 $corner_x1 $cluster_bottom \
    u_dock0 $west_x0 [row_floor $channel_level] $west_x1 $strip_top \
    u_dock1 $west_x0 $strip_bottom $west_x1 [row_floor $channel_level] \
    u_axi_regs $axi_x0 $axi_y0 $axi_x1 $axi_y1 \
    u_dock2 $east_x0 [row_floor $channel_level] $east_x1 $strip_top \
    u_dock3 $east_x0 $strip_bottom $east_x1 [row_floor $channel_level]] {
  hold_in_region ${unit}_region $unit_cells($unit) $x0 $y0 $x1 $y1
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
set top_reset_net [get_full_name [get_nets -of_objects [get_pins [get_full_name [lindex $held 0]]/X]]]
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

# AXI4-LITE PORTS
# The AXI4-Lite pins sit above the channel between the columns. Their port buffers are held at the
# channel's foot in the band, and the nets between pin and buffer run down the channel unbuffered.
set axi_port_nets {}
foreach bterm [$block getBTerms] {
  if {![string match s_axi_* [$bterm getName]] && [$bterm getName] ne "axi_rst_n"} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$bterm getIoType] eq "OUTPUT"} {
      $buffer swapMaster [[ord::get_db] findMaster $route_buffer_cell]
    }
    $buffer setLocation [dbu [expr {$sync_x - 2 * $sync_box}]] [dbu [expr {$band_y - $sync_box / 2}]]
    lappend held [get_cells [$buffer getName]]
  }
  lappend axi_port_nets [get_nets [$net getName]]
}
puts "AXI4-Lite: [llength $axi_port_nets] port nets down the channel"

# CHANNEL REPEATERS
# The nets that run along the channel between the partition rows get repeaters in its rows, at
# sites planned here. The rows are fenced, so that no other cell enters them.
set repeater_windows {}
foreach row [$block getRows] {
  if {![regexp {^repeater_(west|east)_} [$row getName] -> side]} continue
  set box [$row getBBox]
  dict lappend repeater_windows $side [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [$row getOrient]]
}
if {[dict size $repeater_windows] != 2} {
  error "expected repeater rows in both arms of the channel"
}
set repeater_y [lindex [dict get $repeater_windows west] 0 1]
set repeaters {}

proc arm_span {side} {
  set rows [dict get $::repeater_windows $side]
  list [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
}

proc add_repeater {cell pins name side x} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name \
                -location [list $x $::repeater_y]]
  lappend ::repeaters [list $buffer $side $x]
  return $buffer
}

# RECORDS
# Every record net of the ingress rises from the band through a strong buffer
# held under the south-west partition, spread evenly across its width,
# so that the router can take it up TopMetal1 over that partition to a
# repeater in the west arm of the channel. That repeater drives the head of the
# west docks and a repeater in the east arm, which drives the head of the east
# docks. A buffer held at each end of the channel feeds the two docks of that
# side.
set west_units {u_dock0 u_dock1}
set east_units {u_dock2 u_dock3}
set record_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {![info exists unit_label($driver)] || $unit_label($driver) ne "u_ingress"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![info exists unit_label($name)]} continue
    if {$unit_label($name) in $west_units} {
      dict lappend loads west [get_pins $name/[[$iterm getMTerm] getName]]
    } elseif {$unit_label($name) in $east_units} {
      dict lappend loads east [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  if {[dict size $loads]} {
    lappend record_nets $loads
  }
}
set rise_x0 [expr {$west_x1 + $macro_halo_x}]
lassign [arm_span east] east_arm_x0 east_arm_x1
set record_wires {}
set index 0
foreach loads $record_nets {
  set heads {}
  dict for {side pins} $loads {
    set x [expr {$side eq "west" ? $west_x1 - 10.0 : $east_x0 + 10.0}]
    set buffer [insert_buffer -buffer_cell $route_buffer_cell -load_pins $pins \
                  -buffer_name ${side}_record$index -net_name ${side}_record$index -location [list $x $channel_level]]
    lappend held $buffer
    dict set heads $side [get_pins [get_full_name $buffer]/A]
  }
  set x [expr {$rise_x0 + ($index + 0.5) * $part_width / [llength $record_nets]}]
  set west_loads {}
  if {[dict exists $heads west]} {
    lappend west_loads [dict get $heads west]
  }
  if {[dict exists $heads east]} {
    set repeater_x [expr {$east_arm_x0 + ($index + 0.5) * ($east_arm_x1 - $east_arm_x0) / [llength $record_nets]}]
    set buffer [add_repeater $repeater_cell [dict get $heads east] east_record_repeater$index east $repeater_x]
    lappend west_loads [get_pins [get_full_name $buffer]/A]
  }
  set buffer [add_repeater $record_repeater_cell $west_loads record_repeater$index west $x]
  set buffer [insert_buffer -buffer_cell $record_buffer_cell -load_pins [get_pins [get_full_name $buffer]/A] \
                -buffer_name rising_record$index -net_name rising_record$index -location [list $x [expr {$cluster_bottom - 2.0}]]]
  lappend held $buffer
  lappend record_wires [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  incr index
}
puts "records: $index nets rise over the south-west partition to the channel's repeaters"

# RESULTS OF THE NORTH DOCKS
# The east dock's buses leave their strip at the channel level, through a
# strong buffer held there, and run along the channel and down TopMetal1 over
# the south partition to the band. The west dock's are split between two ways,
# as neither the west arm of the channel nor the band has tracks for all of
# them. Half leave the strip at the channel level like the east dock's, with a
# repeater in the west arm near where they turn down over the south partition.
# The other half run down the west strip, where repair may buffer them, to a
# strong repeater held at the foot of the band corner, which drives them east
# over the queue SRAMs.
set result_wires {}

# Buffers at the band corner's foot, in rows from the SRAMs westwards
set corner_spots 0
proc corner_spot {} {
  set index [incr ::corner_spots]
  set columns 12
  set x [expr {$::corner_x1 - 6.0 - 11.0 * ($index % $columns)}]
  set y [expr {[micron [$::core yMin]] + $::row_height * (1 + 2 * ($index / $columns))}]
  list $x $y
}
foreach part $partition_names {
  set inst [$block findInst $part]
  if {[$inst getOrient] ni {R0 MY}} continue
  regexp {([0-9]+)$} $part -> index
  set dock u_dock$index
  set east [expr {[$inst getOrient] eq "MY"}]
  set x [expr {$east ? $east_x0 + 10.0 : $west_x1 - 10.0}]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp "^$dock\\.band_(data|valid|log)" [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![$iterm isOutputSignal] && (![info exists unit_label($name)] || $unit_label($name) ne $dock)} {
        lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $loads]} continue
    if {!$east && $count % 2 == 0} {
      set buffer [insert_buffer -buffer_cell $record_buffer_cell -load_pins $loads \
                    -buffer_name ${dock}_result_foot$count -net_name ${dock}_result_foot$count \
                    -location [corner_spot]]
      lappend held $buffer
      lappend result_wires [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
      incr count
      continue
    }
    if {!$east} {
      lassign [arm_span west] arm_x0 arm_x1
      set buffer [add_repeater $record_repeater_cell $loads ${dock}_result_repeater$count west \
                    [expr {$arm_x1 - 100.0 - 7.0 * $count}]]
      set loads [get_pins [get_full_name $buffer]/A]
    }
    set buffer [insert_buffer -buffer_cell [expr {$east ? $record_buffer_cell : $route_buffer_cell}] -load_pins $loads \
                  -buffer_name ${dock}_result$count -net_name ${dock}_result$count -location [list $x $channel_level]]
    lappend held $buffer
    lappend result_wires [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    incr count
  }
  puts "$dock: $count result nets leave the strip"
}

# RESULTS OF THE SOUTH-WEST DOCK
# Its result nets run down the strip into the band corner, where a buffer held at the corner's
# foot drives each of them east over the queue SRAMs on Metal5, which the band's own nets leave
# three quarters free. The dock0 half that runs down the strip starts at the same foot.
foreach part $partition_names {
  if {[[$block findInst $part] getOrient] ne "MX"} continue
  regexp {([0-9]+)$} $part -> index
  set dock u_dock$index
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp "^$dock\\.band_(data|valid|log)" [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![$iterm isOutputSignal] && (![info exists unit_label($name)] || $unit_label($name) ne $dock)} {
        lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $loads]} continue
    set buffer [insert_buffer -buffer_cell $corner_buffer_cell -load_pins $loads \
                  -buffer_name ${dock}_result_foot$count -net_name ${dock}_result_foot$count \
                  -location [corner_spot]]
    lappend held $buffer
    lappend result_wires [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    incr count
  }
  puts "$dock: $count result nets from the corner's foot over the SRAMs"
}

# SETTINGS TO THE NORTH DOCKS
# The sweep control sends its settings to all four docks. The branch to each north dock leaves the
# band through a buffer held at the foot of the channel between the columns, and runs up that channel
# to a repeater in each arm of the channel between the rows, near the crossing. Each repeater drives
# a buffer held at the dock's end of the arm. The strips then carry only the branches to the south
# docks.
set north_docks {u_dock0 u_dock2}
set settings_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {![info exists unit_label($driver)] || $unit_label($driver) ne "u_sweep_ctrl"} continue
  set north_loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[info exists unit_label($name)] && $unit_label($name) in $north_docks} {
      dict lappend north_loads $unit_label($name) [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  if {[dict size $north_loads] == 2} {
    lappend settings_nets $north_loads
  }
}

# The band's buffer drives both repeaters of its net over one segment. The nets take the arms in
# opposite order, so that a net far out in one arm stands near the crossing in the other.
set settings_wires {}
set settings_pairs {}
set index 0
foreach north_loads $settings_nets {
  set heads {}
  set pair {}
  dict for {dock pins} $north_loads {
    set side [expr {$dock eq "u_dock0" ? "west" : "east"}]
    set x [expr {$side eq "west" ? $west_x1 - 10.0 : $east_x0 + 10.0}]
    set buffer [insert_buffer -buffer_cell $route_buffer_cell -load_pins $pins \
                  -buffer_name ${dock}_setting$index -net_name ${dock}_setting$index -location [list $x $channel_level]]
    lappend held $buffer
    lassign [arm_span $side] arm_x0 arm_x1
    set x [expr {$side eq "west" ? $arm_x1 - 14.0 * ($index + 1) : $arm_x0 + 8.0 * ([llength $settings_nets] - $index)}]
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [get_full_name $buffer]/A] \
                  -buffer_name ${dock}_setting_repeater$index -net_name ${dock}_setting_repeater$index \
                  -location [list $x $repeater_y]]
    dict set pair $side [list $buffer $x]
    lappend heads [get_pins [get_full_name $buffer]/A]
  }
  set buffer [insert_buffer -buffer_cell $route_buffer_cell -load_pins $heads \
                -buffer_name north_setting$index -net_name north_setting$index -location [list $sync_x $sync_y]]
  lappend held $buffer
  lappend settings_wires [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  lappend settings_pairs $pair
  incr index
}
puts "settings: $index nets to the north docks through the channels"

# REPEATER SITES
# Each repeater goes to the free site of its arm's rows nearest its planned place, and stays fixed
# there. The settings repeaters go first, a net's west one and then its east one within what is
# left of the reach. The band's buffer may move a few sites when it is legalized, so they keep
# settings_margin in hand.
set repeater_cells {}
set settings_offsets {}
proc fix_repeater {buffer side x {centre_max ""}} {
  global repeater_y
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  set width [[$inst getMaster] getWidth]
  set x_hi [expr {$centre_max eq "" ? "" : [dbu $centre_max] + $width / 2}]
  set spot [take_free_site [dbu $x] [dbu $repeater_y] $width "" $x_hi]
  if {$spot eq ""} {
    error "no room for [get_full_name $buffer] in the $side arm's repeater rows"
  }
  lassign $spot at y orient
  $inst setOrient $orient
  $inst setLocation $at $y
  $inst setPlacementStatus FIRM
  lappend ::repeater_cells $inst
  lappend ::record_wires [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  micron [expr {$at + $width / 2}]
}

foreach side {west east} {
  map_free_sites {} repeater_${side}_* 1
  set arm_rows($side) $::free_rows
}
set reach [expr {$settings_reach - $settings_margin}]
foreach pair $settings_pairs {
  set ::free_rows $arm_rows(west)
  lassign [dict get $pair west] buffer x
  set west_offset [expr {$sync_x - [fix_repeater $buffer west $x]}]
  set arm_rows(west) $::free_rows

  set ::free_rows $arm_rows(east)
  lassign [dict get $pair east] buffer x
  set east_offset [expr {[fix_repeater $buffer east $x [expr {$sync_x + $reach - $west_offset}]] - $sync_x}]
  set arm_rows(east) $::free_rows
  lappend settings_offsets [expr {$west_offset + $east_offset}]
}
if {[llength $settings_offsets]} {
  puts [format "settings: repeaters' offsets from the band's buffer %.0f to %.0f um together, reach %.0f um" \
          [tcl::mathfunc::min {*}$settings_offsets] [tcl::mathfunc::max {*}$settings_offsets] $settings_reach]
}

foreach side {west east} {
  set ::free_rows $arm_rows($side)
  foreach item [lsort -real -index 2 $repeaters] {
    lassign $item buffer item_side x
    if {$item_side eq $side} {
      fix_repeater $buffer $side $x
    }
  }
}
set fence [odb::dbRegion_create $block repeater_rows]
$fence setRegionType EXCLUSIVE
dict for {side rows} $repeater_windows {
  lassign [arm_span $side] x0 x1
  set y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + $row_height}]
  odb::dbBox_create $fence [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
set group [odb::dbGroup_create $fence repeater_rows]
foreach inst $repeater_cells {
  $group addInst $inst
}
puts "repeaters: [llength $repeater_cells] in the channel rows"

set_dont_touch $held
set_dont_touch [lmap inst $repeater_cells {get_cells [$inst getName]}]
set_dont_touch [lsort -unique $record_wires]
set_dont_touch $result_wires
set_dont_touch $axi_port_nets
set_dont_touch $settings_wires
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

# The unit regions steer global placement alone. They go before repair, so that
# its buffers stand next to their nets and not wherever a strip has room.
foreach unit [array names unit_cells] {
  set region [$block findRegion ${unit}_region]
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
foreach cell $held {
  $cell setPlacementStatus PLACED
}

# RESET TREE
# Left to repair, the top's reset pins hang on one chain of 20 and more small buffers. The tree
# splits the loads by place, eight to a buffer, and the buffers eight to the next level. A buffer
# whose loads lie more than the trunk span apart is a strong one and its net stays unbuffered,
# because repair would string small repeaters along it again.
proc split_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * $size}]
  concat [split_by_place [lrange $items 0 $cut-1] $size] [split_by_place [lrange $items $cut end] $size]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc build_buffer_tree {net_name fanout} {
  global tree_cell tree_trunk_cell tree_trunk_span
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                     [micron [$box xCenter]] [micron [$box yCenter]]]
  }
  set trunks {}
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set next {}
    foreach group [split_by_place $loads $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set trunk [expr {[span $group] > $tree_trunk_span}]
      set buffer [insert_buffer -buffer_cell [expr {$trunk ? $tree_trunk_cell : $tree_cell}] \
                    -load_pins [lmap item $group {lindex $item 0}] \
                    -buffer_name ${net_name}_$level -net_name ${net_name}_$level -location [list $x $y]]
      if {$trunk} {
        lappend trunks [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
      }
      lappend next [list [get_pins [get_full_name $buffer]/A] $x $y]
      incr count
    }
    set loads $next
    incr level
  }
  if {[span $loads] > $tree_trunk_span} {
    lappend trunks [get_nets $net_name]
  }
  set_dont_touch $trunks
  puts "$net_name: tree of $count buffers in $level levels, [llength $trunks] trunk nets"
}
build_buffer_tree $top_reset_net 8

# SCAN CHAINS
# A serpentine over the whole die stepped from one side strip to the other in every band, and each
# of those steps ran round the partitions through the queue band, some 5 mm. The chains follow one
# way instead, which starts beside the scan ports in the band corner: up the west strip and down
# again, east along the queue band in columns, and up the east strip and down again.
proc scan_way {x y} {
  global east_x0 west_x0 west_x1 east_x1 cluster_bottom scan_band
  set up [expr {int($y / $scan_band)}]
  set down [expr {int((10000.0 - $y) / $scan_band)}]
  if {$y > $cluster_bottom && $x <= $west_x1 + 2.0} {
    set band [expr {$x < ($west_x0 + $west_x1) / 2 ? $up : 100000 + $down}]
  } elseif {$y > $cluster_bottom && $x >= $east_x0 - 2.0} {
    set band [expr {$x < ($east_x0 + $east_x1) / 2 ? 2000000 + $up : 3000000 + $down}]
  } else {
    set band [expr {1000000 + int($x / $scan_band)}]
    return [list $band [expr {round(($band % 2 ? -$y : $y) * 1000)}]]
  }
  return [list $band [expr {round(($band % 2 ? -$x : $x) * 1000)}]]
}
stitch_scan_chains $scan_chains $scan_band scan_way $scan_no_end

# SCAN INPUT BUFFERS
# The ports were buffered before the chains were stitched, so each chain's first flop hangs on its
# scan_in port's own net, and the port buffer has lost its load (scan_in[19] in top-final-11 reached
# its flop with no buffer between). The first flop moves behind the port buffer again.
set block [ord::get_db_block]
foreach chain $scan_chains {
  set port [lindex $chain 0]
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  set flops {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL"} {
      set buffer [$iterm getInst]
    } else {
      lappend flops $iterm
    }
  }
  if {$buffer eq "" || ![llength $flops]} {
    error "place: $port has no port buffer and chain head on its net"
  }
  set buffered [[$buffer findITerm X] getNet]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $buffered
  }
  puts "place: $port reaches [llength $flops] flop through [$buffer getName]"
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# SPARE CELLS
# Clusters stand beside each queue's output stage and beside the register file, and small groups in
# both strips at the channel level and in the band under the south partitions. None may enter the
# repeater rows.
map_free_sites {repeater_*}
set spares 0
dict for {group mix} $spare_groups {
  switch $group {
    hf_queue   { set spot [spare_anchor {^u_hf_queue\.out_}] }
    hl_queue   { set spot [spare_anchor {^u_hl_queue\.out_}] }
    axi_regs   { set spot [spare_anchor {^u_axi_regs\.}] }
    west_strip { set spot [list [expr {($west_x0 + $west_x1) / 2}] $channel_level] }
    east_strip { set spot [list [expr {($east_x0 + $east_x1) / 2}] $channel_level] }
    band_west  { set spot [list [expr {$channel_west - $part_width / 2}] $band_y] }
    band_east  { set spot [list [expr {$channel_east + $part_width / 2}] $band_y] }
    default    { error "spares: no place for group $group" }
  }
  incr spares [place_spare_group $group $mix {*}$spot]
}
global_connect
puts "spares: $spares cells in [dict size $spare_groups] groups"
check_placement

# REPORTS
estimate_parasitics -placement
report_stage place

save_stage $design_name place
