source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
source flow/common/routes.tcl

set trial_name [expr {[info exists env(TRIAL_NAME)] ? $env(TRIAL_NAME) : "hf"}]
set trial_dir $build_dir/spare_trial/$trial_name
set report_dir $trial_dir/reports
file mkdir $report_dir
set start_def $build_dir/final/final.def
set start_sha256 40d16941ee5cb0ac
set sums [expr {[info exists env(TRIAL_SUMS)] ? $env(TRIAL_SUMS) : "u_hf_queue hf_queue"}]

# START
# The trial is made on the released top alone.
set digest [lindex [exec sha256sum $start_def] 0]
if {![string match $start_sha256* $digest]} {
  error "spare trial: $start_def has SHA-256 $digest, not that of top-final-9"
}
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
set block [ord::get_db_block]

# CONNECTIVITY
set out [open $trial_dir/start_netlist.txt w]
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
close $out

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
set start_pins [net_pins]
set start_places [cell_places]

# EDITS
exec python3 scripts/spare_trial.py --dump $trial_dir/start_netlist.txt {*}[concat {*}[lmap {queue group} $sums {list --sum $queue $group}]] \
  --tcl $trial_dir/edits.tcl --report $report_dir/logic.rpt --used $trial_dir/used.txt >@ stdout 2>@ stderr

proc trial_disconnect {name pin} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

proc trial_connect {name pin net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

source $trial_dir/edits.tcl

# Nets left with no pin lose their wires with the net.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  odb::dbNet_destroy $net
  incr removed
}

# CHANGES
# No cell may be added, removed, moved or resized: the change is in the metal layers alone.
if {[cell_places] ne $start_places} {
  error "spare trial: a cell was added, removed, moved or resized"
}
set end_pins [net_pins]
set changed {}
dict for {name pins} $end_pins {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend changed [$block findNet $name]
  }
}
set changed_names [lmap net $changed {$net getName}]
set file [open $trial_dir/changed_nets.txt w]
puts $file [join $changed_names \n]
close $file
puts "spare trial: [llength $changed] nets with pins changed, $removed nets of the old logic removed"

# ROUTE
# Only the changed nets lose their wires. Every other routed net, the clock nets among them, is held
# by the route around held nets and keeps its wires to the shape.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held {}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    lappend held $net
  } elseif {[$net getName] ni $changed_names && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "spare trial: [llength $unrouted] unchanged nets without wires, first [lindex $unrouted 0]"
}
set views [list $block_lefs [concat {*}[lmap corner [array names part_lib] {list $corner $part_lib($corner)}]]]
set layers $min_routing_layer-$max_routing_layer
set released {}
if {[catch {route_holding $report_dir route $held $views $sdc_file $layers $changed} drc]} {
  # Held wires over a spare can shut in its pins, which no route has reached before, and the router
  # then stops (DRT-0073). The signal nets with wires on Metal2 or below over a used spare or an old
  # cell are routed again with the changed ones. Clock nets stay held.
  puts "spare trial: the route holding every other net failed ($drc)"
  set cells {}
  set file [open $trial_dir/used.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name master queue role
    if {$role ne "tie"} {
      dict set cells $name [$block findInst $name]
    }
  }
  close $file
  set signal_nets [lmap net $held {expr {[$net getSigType] eq "CLOCK" ? [continue] : $net}}]
  set released [nets_over_cells $signal_nets [dict values $cells]]
  foreach net $released {
    odb::dbWire_destroy [$net getWire]
  }
  set held [lmap net $held {expr {$net in $released ? [continue] : $net}}]
  set changed [concat $changed $released]
  puts "spare trial: [llength $released] neighbours over [dict size $cells] changed cells released"
  set drc [route_holding $report_dir route_released $held $views $sdc_file $layers $changed]
}
# MARKERS
# As in the ECO stage, every signal net named in a marker of the router loses its wires and is routed
# again, once, around the rest with the nets just routed held too. Clock nets stay held.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set net [def_net $block [string range $source 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $file
  return $nets
}

set first_markers [llength [regexp -all -inline -line {^\s*srcs:} [read [set file [open $drc]]]]]
close $file
set marked [marker_nets $drc]
if {[llength $marked]} {
  foreach net $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set held [lmap net $held {expr {$net in $marked ? [continue] : $net}}]
  foreach net $changed {
    if {$net ni $marked && [$net getWire] ne "NULL"} {
      lappend held $net
    }
  }
  foreach net $marked {
    if {$net ni $changed} {
      lappend changed $net
      lappend released $net
    }
  }
  puts "spare trial: $first_markers router markers on [llength $marked] nets, routed again"
  set drc [route_holding $report_dir route_markers $held $views $sdc_file $layers $marked]
}

set file [open $report_dir/released_nets.txt w]
puts $file [join [lmap net $released {$net getName}] \n]
close $file

# WIRES TAKEN BACK
set shape [odb::dbShape]
set lengths {}
set missing {}
foreach net $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing [$net getName]
    }
    continue
  }
  set length 0
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    incr length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
  }
  lappend lengths [list [micron $length] [$net getName]]
}
set lengths [lsort -real -decreasing -index 0 $lengths]
set file [open $report_dir/wire_lengths.rpt w]
foreach item $lengths {
  puts $file [format "%9.1f %s" {*}$item]
}
close $file
if {[llength $missing]} {
  error "spare trial: [llength $missing] changed nets without wires, first [lindex $missing 0]"
}
set markers [llength [regexp -all -inline -line {^\s*srcs:} [read [set file [open $drc]]]]]
close $file
puts [format "spare trial: %d nets routed again, router markers %d, longest new wire %.1f um (%s)" \
        [llength $lengths] $markers {*}[lindex $lengths 0]]

# CHECKS
check_placement -verbose
hook_route_check $report_dir/drc.rpt
set file [open $report_dir/drc.rpt]
set check_markers [llength [regexp -all -inline -line {^\s*srcs:} [read $file]]]
close $file
puts "spare trial: route check, $check_markers markers"
check_antennas -report_file $report_dir/antenna.rpt

# DATABASE AND NETLIST
write_db $trial_dir/spare_trial.odb
write_def $trial_dir/spare_trial.def
write_verilog -remove_cells $fill_masters $trial_dir/spare_trial.v

# TIMING
# On each corner's SPEF as sign-off extracts it, as the final stage reports.
set ::env(WFL_PART_VIEWS) $part_view_dir
hook_corner_parasitics $design_name $trial_dir/spare_trial.def [dict keys $corner_libs] $trial_dir
report_stage spare_trial/$trial_name
set level_nets [get_nets -hierarchical *level_sum*]
report_checks -path_delay max -corner slow -through $level_nets -group_path_count 5 -digits 3 > $report_dir/level_setup_slow.rpt
report_checks -path_delay min -corner fast -through $level_nets -group_path_count 5 -digits 3 > $report_dir/level_hold_fast.rpt
foreach corner [dict keys $corner_libs] {
  puts [format "spare trial: %s corner, level paths setup %.3f ns, hold %.3f ns" $corner \
          [get_property [lindex [find_timing_paths -path_delay max -corner $corner -through $level_nets] 0] slack] \
          [get_property [lindex [find_timing_paths -path_delay min -corner $corner -through $level_nets] 0] slack]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
