source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
open_top_stage route
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set report_dir $build_dir/eco/reports
file mkdir $report_dir
set block [ord::get_db_block]

# REPAIR ON SIGN-OFF PARASITICS
# The router's own extraction reads long thin wires with far less resistance than the open extractor
# that sign-off runs, so the routed repair left slews of up to 3.3 ns and setup misses of 0.7 ns on
# long nets that it judged met. This round reads each corner's SPEF as sign-off extracts and scales
# it, repairs limits and setup on it, and routes again every net whose pins changed or moved. Hold is
# left as the routed repair met it, since a hold round here strung hundreds of buffers through the
# crowded band and the router could not settle their wires. The round is off by default: without the
# hold repair the router still left 48 markers and 11 antenna nets in the band (top-eco-2).
set signoff_repair 0
if {$signoff_repair} {
  set eco_dir $build_dir/eco
  write_def $eco_dir/before_repair.def
  set ::env(WFL_PART_VIEWS) $part_view_dir
  hook_corner_parasitics $design_name $eco_dir/before_repair.def [dict keys $corner_libs] $eco_dir
  foreach corner [dict keys $corner_libs] {
    puts [format "eco: before the repair, %s corner setup %.3f ns, hold %.3f ns" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Cells that the repair leaves as they were are locked while the new and resized ones are
# legalized, so that as few routed nets as possible lose their wires.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental -allow_congestion
repair_design -slew_margin $route_slew_margin
if {$eco_repair_setup} {
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name] ||
      [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again after the repair on sign-off parasitics"
global_route -end_incremental -allow_congestion
filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/drc_repair.rpt
}

# VIOLATIONS LEFT BY THE ROUTER
# The router can end with a few markers where routes over the SRAM row change
# layers. Every signal net named in a marker loses its wires and is routed
# again from a fresh global route, with the rest of the layout fixed.
set before $report_dir/drc_before.rpt
hook_route_check $before
set block [ord::get_db_block]
set nets {}
set file [open $before]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
close $file
puts "eco: [llength $nets] nets to route again"

if {[llength $nets]} {
  global_route -start_incremental -allow_congestion
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/drc.rpt
}

# ANTENNAS
# The AXI port nets and the record nets run down the channels under
# dont_touch, which kept repair off them and also keeps the router's antenna
# cure away. No repair follows, so the hold is lifted here.
if {[check_antennas] > 0} {
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $report_dir/drc.rpt
}
hook_route_check $report_dir/drc.rpt
check_antennas -report_file $report_dir/antenna.rpt

save_stage $design_name eco

# REPORTS
hook_extract $rcx_rules $signoff_capacitance_share
report_stage eco
