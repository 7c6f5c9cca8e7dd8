source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
source flow/wfl_top_eco1/config.tcl

# START
# The patch is made for one database only: release 2.0's final layout.
set start_def [expr {[info exists env(ECO_START)] ? $env(ECO_START) : $eco_start_def}]
if {![file exists $start_def]} {
  error "eco1: missing start layout $start_def"
}
set digest [lindex [exec sha256sum $start_def] 0]
if {$digest ne $eco_start_sha256} {
  error "eco1: $start_def has SHA-256 $digest, not that of release 2.0's final layout ($eco_start_sha256)"
}
puts "eco1: start layout $start_def, SHA-256 $digest"

read_top_views
read_def $start_def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set eco_dir $build_dir/eco1
file mkdir $eco_dir/reports
set block [ord::get_db_block]

# CONNECTIVITY
set out [open $eco_dir/start_netlist.txt w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [[$inst getMaster] getName] $x $y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "P [[$iterm getMTerm] getName] [$net getName]"
  }
  puts $out "E"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  puts $out "B [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]"
}
close $out

# PATCH
set liberty [concat [dict get $corner_libs slow] [list $part_lib(slow)]]
exec env PYTHONHASHSEED=0 python3 scripts/eco_patch.py --start $eco_dir/start_netlist.txt --new $eco_netlist --liberty {*}$liberty \
  --prefix $eco_prefix --source-side {*}$eco_source_side --ignore {*}$eco_ignore --from-copy {*}$eco_from_copy \
  --max-fanout $eco_max_fanout --fanout-buffer $eco_fanout_buffer --stage-registers {*}$eco_stage_registers \
  --tcl $eco_dir/patch.tcl --report $eco_dir/reports/patch.rpt >@ stdout 2>@ stderr

set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# The global router gets no rounds against overflow, which would take up the routes of nets around
# the congestion too (eco1-trial-20: 1,613 nets with new wires, eco1-trial-22 without them: 1,273).
remove_fillers
global_route -start_incremental -allow_congestion -congestion_iterations 0
source $eco_dir/patch.tcl
set placements [open $eco_dir/reports/hints.txt w]
foreach inst $eco_added {
  lassign [$inst getLocation] x y
  puts $placements "hint [$inst getName] $x $y"
}
puts "eco1: [llength $eco_added] cells added, [llength $eco_removed] removed, [llength $eco_long_nets] long nets"

# The nets that gained or lost a pin lose their wires now, so that their tracks and the sites of the
# removed cells are free for the new cells.
proc unroute {names} {
  set count 0
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

puts "eco1: [unroute $eco_touched] nets unrouted"

# New cells stand at their hints, overlapping others, until they are given a site.
set unplaced {}
foreach inst $eco_added {
  dict set unplaced [$inst getName] 1
}

# PLACEMENT
# The legalizer keeps new cells off the sites under routed wires, and in the crowded band it moved the
# level sums up to 314 um from their inputs (eco1-trial-8). Each new cell is therefore put first on the
# free site nearest its place, as the cells, blockages and regions of the start layout leave them, and
# the router clears the wires that its pins meet.
proc row_gaps {skip} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [dict exists $skip [$inst getName]] ||
        [dict exists $::unplaced [$inst getName]]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes $box
    }
  }
  set height [dbu $::row_height]
  set base [dbu $::core_margin_y]
  foreach box $boxes {
    set y [expr {$base + (([$box yMin] - $base) / $height) * $height}]
    for {} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $rows $y]} continue
      dict set rows $y [lreplace [dict get $rows $y] 4 4 \
        [concat [lindex [dict get $rows $y] 4] [list [list [$box xMin] [$box xMax]]]]]
    }
  }
  return $rows
}

proc place_in_free_sites {insts} {
  set skip {}
  foreach inst $insts {
    dict set skip [$inst getName] 1
  }
  set rows [row_gaps $skip]
  set reach [dbu 150.0]
  foreach inst $insts {
    lassign [$inst getLocation] want_x want_y
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {y row} $rows {
      set dy [expr {abs($y - $want_y)}]
      if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} continue
      lassign $row x0 x1 site orient used
      set start $x0
      foreach span [concat [lsort -integer -index 0 $used] [list [list $x1 $x1]]] {
        lassign $span left right
        set x [expr {min(max($want_x, $start), $left - $width)}]
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        if {$x >= $start && $x + $width <= $left} {
          set cost [expr {$dy + abs($x - $want_x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
          }
        }
        set start [expr {max($start, $right)}]
      }
    }
    if {$best eq ""} {
      error "eco1: no free site within 150 um of [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict unset ::unplaced [$inst getName]
    dict set rows $y [lreplace [dict get $rows $y] 4 4 \
      [concat [lindex [dict get $rows $y] 4] [list [list $x [expr {$x + $width}]]]]]
  }
}

# Every cell of the start layout is locked, so only the new ones find sites.
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start_places [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# BUFFERS AT DRIVERS
# A buffer beside a net's driver takes the given loads. The buffer goes to the driver's place, and
# then to the free site nearest it.
proc buffer_at_driver {net loads cell name} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "eco1: [$net getName] has no driver or no load to buffer"
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location [list [micron $x] [micron $y]] -buffer_name $name -net_name $name
  set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ne $cell} {
    error "eco1: no $cell drives the loads of [$net getName]"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::unplaced [$buffer getName] 1
  return $buffer
}

place_in_free_sites $eco_added

# LONG NETS
set level {}
set count 0
foreach net $eco_long_nets {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  lappend level [buffer_at_driver $net $loads $eco_long_net_cell ${eco_prefix}level_$count]
  incr count
}
place_in_free_sites $level
legalize_new
write_def $eco_dir/placed.def
foreach inst $eco_added {
  lassign [$inst getLocation] x y
  puts $placements "[$inst getName] [[$inst getMaster] getName] $x $y"
}

close $placements

# ROUTE
# The nets on cells that are new or changed are routed again, the rest stay as they are.
proc route_changed {} {
  global eco_touched start_places fill_masters eco_dir
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] &&
        [dict get $start_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend eco_touched [$net getName]
      }
    }
  }
  set eco_touched [lsort -unique $eco_touched]
  puts "eco1: [unroute $eco_touched] more nets to route again, [llength $eco_touched] in all"
  global_route -end_incremental -allow_congestion -congestion_iterations 0
  if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "groute"} {
    write_def $eco_dir/groute.def
    exit
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  detailed_route -output_drc $eco_dir/reports/drc_route.rpt
}

route_changed

# REPAIR ON SIGN-OFF PARASITICS
# One round on each corner's SPEF as sign-off extracts it. Only the nets on new cells may be repaired:
# every other net and every cell of the start layout is held, so the repair sizes new cells and
# buffers the nets that the ECO made or loaded. The cells that it adds take the ECO's prefix. A cell
# of the start layout that the repair's own legalizer nudges aside goes back to its place, and the new
# cells then take free sites again (eco1-trial-17 had four such cells moved by one site).
write_def $eco_dir/routed.def
set ::env(WFL_PART_VIEWS) $part_view_dir
hook_corner_parasitics $design_name $eco_dir/routed.def [dict keys $corner_libs] $eco_dir
foreach corner [dict keys $corner_libs] {
  puts [format "eco1: routed, %s corner setup %.3f ns, hold %.3f ns" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
remove_fillers
global_route -start_incremental -allow_congestion -congestion_iterations 0
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  set new_pin 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_places [[$iterm getInst] getName]]} {
      set new_pin 1
    }
  }
  if {$new_pin} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
foreach object $held {
  $object setDoNotTouch 0
}
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [string match "$eco_prefix*" [$inst getName]]} continue
  $inst rename ${eco_prefix}repair_$count
  incr count
}
puts "eco1: $count cells added by the repair"
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  lassign [dict get $start_places $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
}
puts "eco1: $restored cells of the start layout put back in place"
place_in_free_sites [lmap inst [$block getInsts] {expr {[string match "$eco_prefix*" [$inst getName]] ? $inst : [continue]}}]
legalize_new
route_changed

# ANTENNAS
if {[check_antennas] > 0} {
  repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $eco_dir/reports/drc_route.rpt
}
check_antennas -report_file $eco_dir/reports/antenna.rpt
set drc_report $eco_dir/reports/drc.rpt
hook_route_check $drc_report
if {[file size $drc_report] > 0} {
  error "eco1: router violations, see $drc_report"
}

# DATABASE AND NETLIST
save_stage $design_name eco1
write_verilog -remove_cells $fill_masters $eco_dir/eco1.v

# REPORTS
hook_corner_parasitics $design_name $eco_dir/eco1.def [dict keys $corner_libs] $eco_dir
report_stage eco1
report_clock_arrivals $sram_master
