source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
source flow/common/routes.tcl
source flow/common/clock_arrivals.tcl
source flow/common/capture.tcl
open_top_stage cts
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
time_scan_paths $scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set clock_dir $build_dir/clock
file mkdir $clock_dir
set views [list $block_lefs [concat {*}[lmap corner [array names part_lib] {list $corner $part_lib($corner)}]]]

# CLOCK NETS
# Every net of both trees, gated branches and the leaf buffers' nets included. A net's height counts
# the levels of the tree below it: a leaf net drives registers, SRAMs or partition pins alone and has
# height 0, and any other net is one above the highest net that its loads drive.
proc clock_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set net
  }
}

proc tree_height {net} {
  global tree_heights
  set name [$net getName]
  if {[info exists tree_heights($name)]} {
    return $tree_heights($name)
  }
  set height 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      set driven [$output getNet]
      if {[$output isOutputSignal] && $driven ne "NULL" && [$driven getSigType] eq "CLOCK"} {
        set height [expr {max($height, [tree_height $driven] + 1)}]
      }
    }
  }
  set tree_heights($name) $height
}

set trunks {}
set leaves {}
foreach net [clock_nets] {
  if {[tree_height $net] >= $clock_trunk_height} {
    lappend trunks $net
  } elseif {[tree_height $net] == 0} {
    lappend leaves $net
  }
}
puts "clock: [llength [clock_nets]] clock nets, [llength $trunks] trunks of height $clock_trunk_height and up, [llength $leaves] leaf nets"

# TRUNK RULE
# The trunks are the nets with at least $clock_trunk_height levels of the tree below them.
create_ndr -name $clock_trunk_rule -width *2 -spacing *2
foreach net $trunks {
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}

estimate_parasitics -placement
report_arrival_groups estimate $clock_dir/arrivals_estimate.rpt

# PARTITION EDGE DIODES
# The partition's abstract gives no antenna figures, so the router cannot see
# the gates behind a partition input or the driver behind an output. Each net
# that crosses a partition edge gets a diode at the top: beside the partition
# pin for an input, and beside every top gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_master]
set diodes 0
proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "edge_diode_[incr ::diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode $net $x $y
        }
      }
    }
  }
}
puts "clock: $diodes partition edge diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
set report_dir $build_dir/clock/reports
file mkdir $report_dir
hook_global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion_first.rpt

# REPAIR ON ROUTE WIRES
# The tree and its repair moved cells since the routes were last judged, and a
# few weak drivers now face detours, so slew and setup are repaired once more
# on the route's wires.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design -slew_margin $route_slew_margin
repair_timing -setup -skip_pin_swap -skip_last_gasp -setup_margin $route_setup_margin
detailed_placement
set congestion_report $report_dir/congestion.rpt
file delete $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report

# Detailed routing starts only from global routes with setup nearly met and
# at most a few single-track overflows, which it was seen to clear.
set overflow 0
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "clock: $overflow gcell edges over capacity"
if {$overflow > $route_overflow_limit} {
  error "clock: $overflow gcell edges over capacity, more than $route_overflow_limit, see $congestion_report"
}
estimate_parasitics -global_routing
report_stage clock
if {[worst_slack -max -corner slow] < $route_setup_floor} {
  error "clock: setup misses by [worst_slack -max -corner slow] ns on global routes, beyond $route_setup_floor"
}

# ANTENNAS
repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
check_antennas

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

# CLOCK ROUTE
# The whole design is routed in a scratch session, so that the clock nets leave every pin of the
# signal nets its way in and meet the congestion of the real route. The signal wiring is only kept
# while the tree is measured and trimmed, since its coupling is a good part of the clock's delay.
set layers $min_routing_layer-$max_routing_layer
route_holding $clock_dir route_0 {} $views $sdc_file $layers

# LEAVES
# Each leaf net with its driver's clock input, its sinks' mean arrival at the slow corner and what it
# should have: the registers the reference, the partition pins the reference less the partition's own
# insertion delay, and a queue SRAM its lead ahead of the middle of its capture flops' arrivals, or of
# the reference where they come earlier, since they will be delayed to it. The lead window holds for
# the earliest and the latest of the 32 flops: aimed at their mean, one SRAM led its earliest flop by
# 0.06 ns (top-final-8), and aimed at the earliest, another led its latest by 0.34 ns.
proc leaf_table {} {
  global sram_master part_master part_clock_insertion capture_flops
  set table {}
  foreach net [clock_nets] {
    if {[tree_height $net] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
    set kind register
    set capture 0
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} continue
      if {$master eq $sram_master} {
        set kind [list sram $inst]
        set capture 1
      } elseif {$master eq $part_master} {
        set kind partition
      } elseif {[dict exists $capture_flops [$inst getName]]} {
        set capture 1
      }
      lappend arrivals [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slow]
    }
    if {![llength $arrivals] || $input eq ""} continue
    lappend table [list $net $driver $input [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $kind $capture]
  }
  return $table
}

proc leaf_target {kind reference} {
  global part_clock_insertion sram_routed_lead sram_master
  switch [lindex $kind 0] {
    partition { return [expr {$reference - $part_clock_insertion}] }
    sram {
      set captures [lmap load [dict get [capture_loads $sram_master] [lindex $kind 1]] {
        clock_arrival [get_pins [[lindex $load 2] getName]/CLK] slow
      }]
      set capture [expr {([tcl::mathfunc::min {*}$captures] + [tcl::mathfunc::max {*}$captures]) / 2}]
      return [expr {max($capture, $reference) - $sram_routed_lead}]
    }
    default { return $reference }
  }
}

proc measure_tree {round} {
  global clock_dir design_name
  set dir $clock_dir/round_$round
  file mkdir $dir
  write_def $dir/measured.def
  hook_corner_parasitics $design_name $dir/measured.def {slow} $dir
  report_arrival_groups "round $round" $dir/arrivals.rpt
}

# TRIM
# The reference is set once, on the first measure, at the arrival that nearly all leaves can reach by
# delay alone. A leaf that comes early gets a buffer of its own between its driver and its sinks, and
# delay cells in front of that buffer, chosen by their delay at the slow corner. The trunk above keeps
# its wire, so that the leaf's neighbours keep their arrival. A leaf that comes late has its first
# trim cell made smaller, or taken out where that comes nearer. A stronger driver is no cure: in clock-trial-2 its larger input slowed the
# net above, and the leaves of one clock gate came later with each size. Every net on a changed cell loses its wire, as does every clock net over a
# changed cell, whose pins it could shut in. The signal nets lose theirs too, so that the changed clock
# nets are routed together with them as in the first route, around the rest of the tree.
proc trim_cells {input} {
  set cells {}
  set net [$input getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_trim* [[$driver getInst] getName]]} {
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}

# A trim cell taken out again: its loads go back to the net in front of it.
proc remove_trim {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  return $input
}

# A queue SRAM's lead on its capture flops must hold at every corner, but a delay cell's delay
# scales over the corners unlike a buffer's: in top-final-11 capture leaves behind delay cells came
# 0.07 to 0.12 ns ahead of their SRAM at the fast corner while level with it at the slow one. The
# leaves of the SRAMs and of their capture flops are therefore trimmed with buffers alone.
set capture_flops {}
foreach loads [dict values [capture_loads $sram_master]] {
  foreach load $loads {
    dict set capture_flops [[lindex $load 2] getName] 1
  }
}

set block [ord::get_db_block]
for {set round 0} {$round < $clock_trim_rounds} {incr round} {
  measure_tree $round
  array unset tree_heights
  set table [leaf_table]
  set implied [lsort -real [lmap leaf $table {
    lassign $leaf net driver input arrival kind
    if {[lindex $kind 0] eq "sram"} continue
    expr {$arrival - [leaf_target $kind 0.0]}
  }]]
  if {$round == 0} {
    set reference [lindex $implied [expr {int([llength $implied] * $clock_reference_share)}]]
  }
  puts [format "clock: round %d, %d leaves, implied register arrival %.3f to %.3f ns, reference %.3f ns" \
          $round [llength $table] [lindex $implied 0] [lindex $implied end] $reference]

  set placed [cell_places]
  remove_fillers
  set changed {}
  set edited {}
  set log [open $clock_dir/round_$round/leaves.rpt w]
  puts $log [format "%-40s %-22s %8s %8s  %s" leaf driver arrival gap edit]
  foreach leaf $table {
    lassign $leaf net driver input arrival kind capture
    set cell_choices [expr {$capture ? $clock_capture_cells : $clock_delay_cells}]
    set delays [dict create {*}$cell_choices]
    set target [leaf_target $kind $reference]
    set gap [expr {$target - $arrival}]
    set cell [$driver getInst]
    set line [format "%-40s %-22s %8.3f %8.3f" [$net getName] [[$cell getMaster] getName] $arrival $gap]
    set edit ""
    if {$gap >= $clock_delay_least} {
      lassign [$cell getLocation] x y
      set location [list [micron $x] [micron $y]]
      if {![string match clock_trim* [$cell getName]]} {
        set sinks [lmap iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        set buffer [insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $sinks -location $location \
                      -buffer_name clock_trim_leaf -net_name clock_trim_leaf]
        set inst [$block findInst [get_full_name $buffer]]
        [[$inst findITerm X] getNet] setSigType CLOCK
        lappend edited $inst
        set gap [expr {$gap - $clock_leaf_buffer_delay}]
        lappend edit "+$clock_leaf_buffer"
        set load [get_pins [$inst getName]/A]
      } else {
        set load [get_pins [$cell getName]/[[$input getMTerm] getName]]
      }
      while {$gap >= $clock_delay_least} {
        set choice [lrange $cell_choices 0 1]
        foreach {master delay} $cell_choices {
          if {$delay <= $gap + $clock_trim_tolerance} {
            set choice [list $master $delay]
          }
        }
        lassign $choice master delay
        set buffer [insert_buffer -buffer_cell $master -load_pins $load -location $location \
                      -buffer_name clock_trim_$round -net_name clock_trim_$round]
        set load [get_pins -of_objects $buffer -filter "direction == input"]
        set inst [$block findInst [get_full_name $buffer]]
        [[$inst findITerm X] getNet] setSigType CLOCK
        lappend edited $inst
        set gap [expr {$gap - $delay}]
        lappend edit "+$master"
      }
    } elseif {$gap <= -$clock_trim_tolerance} {
      set trims [trim_cells $input]
      if {[string match clock_trim* [$cell getName]]} {
        set trims [linsert $trims 0 $cell]
      }
      set trim [lindex $trims end]
      if {$trim ne ""} {
        set master [[$trim getMaster] getName]
        set now [expr {[dict exists $delays $master] ? [dict get $delays $master] : $clock_leaf_buffer_delay}]
        set best $master
        dict for {smaller delay} $delays {
          if {[dict exists $delays $master] && abs($now + $gap - $delay) < abs($now + $gap - [dict get $delays $best])} {
            set best $smaller
          }
        }
        if {$best ne $master} {
          lappend edit "$master>$best"
          $trim swapMaster [[ord::get_db] findMaster $best]
          lappend edited $trim
        } elseif {-$gap >= $now / 2} {
          lappend edit "-$master"
          lappend changed [remove_trim $trim]
        }
      }
    }
    puts $log "$line  [join $edit]"
  }
  close $log
  legalize_changed $placed
  filler_placement $fill_masters
  global_connect

  # Nets to route again
  foreach cell [changed_cells $placed] {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend changed [$iterm getNet]
      }
    }
  }
  set changed [lsort -unique [concat $changed [nets_over_cells [clock_nets] [changed_cells $placed]]]]
  foreach net [concat $changed [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? $net : [continue]}}]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock: round $round, [llength $edited] cells added or changed, [llength $changed] clock nets to route again"
  set held [lmap net [clock_nets] {
    if {[$net getWire] eq "NULL"} continue
    set net
  }]
  route_holding $clock_dir route_[expr {$round + 1}] $held $views $sdc_file $layers
}

# ARRIVALS ON THE ROUTED TREE
# On sign-off's extraction of the routed clock wires at each corner, with the coupling of the
# scratch signal route, which is then taken off again.
set ::env(WFL_PART_VIEWS) $part_view_dir
set dir $clock_dir/final
file mkdir $dir
write_def $dir/measured.def
hook_corner_parasitics $design_name $dir/measured.def [dict keys $corner_libs] $dir
report_arrival_groups routed $clock_dir/arrivals_routed.rpt
report_clock_arrivals $sram_master

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_stage $design_name clock
