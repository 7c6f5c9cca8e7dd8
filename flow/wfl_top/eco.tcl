source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
source flow/common/capture.tcl
source flow/common/routes.tcl
open_top_stage route
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set report_dir $build_dir/eco/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ROUTES AROUND THE CLOCK TREE
# Every route of this stage leaves the clock nets' wires where they are. A clock net loses its wire,
# and is routed again with the rest, only where an edit changed one of its cells or put a cell under
# its lower wires.
set views [list $block_lefs [concat {*}[lmap corner [array names part_lib] {list $corner $part_lib($corner)}]]]
proc route_around_clocks {tag {changed {}}} {
  global report_dir views sdc_file min_routing_layer max_routing_layer
  set clock_nets [lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set net
  }]
  set released [nets_over_cells $clock_nets $changed]
  foreach net $released {
    odb::dbWire_destroy [$net getWire]
  }
  set held [lmap net $clock_nets {
    if {[$net getWire] eq "NULL"} continue
    set net
  }]
  puts "eco: $tag, [expr {[llength $clock_nets] - [llength $held]}] clock nets routed again, [llength $released] of them over changed cells"
  route_holding $report_dir $tag $held $views $sdc_file $min_routing_layer-$max_routing_layer
}

# SRAM CLOCK LEAD
# The tree is balanced on estimated wires. Once routed, a queue SRAM's clock can come further ahead of
# its capture flops than the window of the specification allows (0.10 to 0.30 ns at the slow corner),
# which costs the paths into the SRAM as much (top-route-45: 0.424 ns). Read on sign-off's parasitics
# at the slow corner, each SRAM whose lead on its earliest capture flop lies above sram_lead_max, or
# on its latest above the window, gets buffers in front of its clock pins, beside them, one at a time
# until both are no more than that.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc sram_lead {macro corner {which first}} {
  set first ""
  set latest ""
  foreach load [dict get [capture_loads $::sram_master] $macro] {
    set arrival [clock_arrival [get_pins [[lindex $load 2] getName]/CLK] $corner]
    if {$first eq "" || $arrival < $first} { set first $arrival }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$which eq "latest"} { set first $latest }
  if {$first eq ""} {
    error "eco: no capture flop at [$macro getName]"
  }
  set last ""
  foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name =~ ?_CLK"] {
    set arrival [clock_arrival $pin $corner]
    if {$last eq "" || $arrival > $last} { set last $arrival }
  }
  expr {$first - $last}
}

# ROUND ON SIGN-OFF PARASITICS
# One round of edits, judged on each corner's SPEF as sign-off extracts and scales it, and one
# incremental route of every net whose pins changed or moved: the SRAM clock lead above, then the
# SRAM inputs that the later clock leaves short of hold at the fast corner, each given one delay cell
# at its driver as in the tree's stage, then the pins over a slew or capacitance limit, and last the
# setup that these buffers cost (the repair of limits also buffers reset nets against crosstalk, which
# took 0.2 ns of recovery in top-eco-13). The repair of setup also mends the hold that it finds short.
# In top-eco-2 such a round, with an explicit hold repair, strung hundreds of buffers through the
# band; in top-eco-14 it changed 349 nets and the router ended without a marker.
set eco_dir $build_dir/eco
write_def $eco_dir/before_round.def
set ::env(WFL_PART_VIEWS) $part_view_dir
hook_corner_parasitics $design_name $eco_dir/before_round.def [dict keys $corner_libs] $eco_dir
foreach corner [dict keys $corner_libs] {
  puts [format "eco: before the round, %s corner setup %.3f ns, hold %.3f ns" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set placed [cell_places]
remove_fillers
global_route -start_incremental -allow_congestion

# The delay cells that the clock stage put in front of a leaf's buffer, nearest the buffer first.
proc trim_chain {input} {
  set cells {}
  set net [$input getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_trim_\[0-9\]* [[$driver getInst] getName]]} {
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}

proc remove_trim_cell {cell} {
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

set lead_cells 0
foreach macro [dict keys [capture_loads $sram_master]] {
  set lead [sram_lead $macro slow]
  set before $lead
  set clock_pins [get_pins -of_objects [get_cells [$macro getName]] -filter "name =~ ?_CLK"]
  lassign [[$macro findITerm [get_property [lindex $clock_pins 0] lib_pin_name]] getAvgXY] found pin_x pin_y
  set count 0
  while {($lead > $sram_lead_max || [sram_lead $macro slow latest] > $sram_lead_window) && $count < $sram_lead_cells_max} {
    set buffer [insert_buffer -buffer_cell $sram_lead_cell -load_pins $clock_pins -location [list [micron $pin_x] [micron $pin_y]] \
                  -buffer_name sram_lead_${lead_cells} -net_name sram_lead_${lead_cells}]
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
    set lead [sram_lead $macro slow]
    incr count
    incr lead_cells
  }

  # An SRAM that comes too late loses the trim cells of its leaf, last first, while that keeps the
  # lead on its latest flop inside the window. The net in front of a removed cell takes its loads and
  # loses its wire, so that the round routes it again.
  set removed 0
  while {$lead < $sram_lead_min} {
    set leaf_driver [[[$macro findITerm [get_property [lindex $clock_pins 0] lib_pin_name]] getNet] getFirstOutput]
    set trims [trim_chain [[$leaf_driver getInst] findITerm A]]
    if {![llength $trims]} break
    set trim [lindex $trims 0]
    set delay [dict get [dict create {*}$clock_delay_cells] [[$trim getMaster] getName]]
    if {[sram_lead $macro slow latest] + $delay > $sram_lead_window} break
    set input [remove_trim_cell $trim]
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    set lead [sram_lead $macro slow]
    incr removed
  }
  puts [format "eco: %s lead %.3f ns at the slow corner, %d buffers, %d trim cells out, now %.3f to %.3f ns (fast %.3f ns)" \
          [$macro getName] $before $count $removed $lead [sram_lead $macro slow latest] [sram_lead $macro fast]]
  if {$lead > $sram_lead_window} {
    error "eco: [$macro getName] still leads by [format %.3f $lead] ns after $count buffers"
  }
}

set delayed 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $eco_sram_hold_margin} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: [get_full_name $pin] misses hold by [format %.3f $slack] ns and has no single driver"
  }
  set box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
  insert_buffer -buffer_cell $sram_hold_cell -load_pins $pin -location [list [micron [$box xCenter]] [micron [$box yCenter]]] \
    -buffer_name eco_sram_hold_$delayed -net_name eco_sram_hold_$delayed
  puts [format "eco: %s hold %.3f ns, one delay cell" [get_full_name $pin] $slack]
  incr delayed
}

repair_design -slew_margin $eco_slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin

legalize_changed $placed
set changed [changed_cells $placed]
puts "eco: $lead_cells clock buffers, $delayed delay cells, [unroute_changed $placed] nets to route again"
global_route -end_incremental -allow_congestion
filler_placement $fill_masters
global_connect
check_placement -verbose
route_around_clocks round $changed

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
  route_around_clocks markers
}

# ANTENNAS
# The AXI port nets and the record nets run down the channels under
# dont_touch, which kept repair off them and also keeps the router's antenna
# cure away. No repair follows, so the hold is lifted here. The route around
# the clock nets cures with metal alone and repair gives up on some port nets
# (axi_rst_n), so a net still over the ratio gets a diode beside each of its
# gates, and the nets are routed again, up to three times.
proc antenna_nets {report} {
  check_antennas -report_file $report
  set file [open $report]
  set nets {}
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $file]] {
    lappend nets $name
  }
  close $file
  lsort -unique $nets
}

set diode [[ord::get_db] findMaster $diode_master]
set diodes 0
for {set pass 0} {$pass < 3 && [llength [set violations [antenna_nets $report_dir/antenna_$pass.rpt]]]} {incr pass} {
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  set placed [cell_places]
  repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
  remove_fillers
  foreach name [antenna_nets $report_dir/antenna_${pass}_repaired.rpt] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq $diode_master} continue
      set cell [odb::dbInst_create $block $diode eco_antenna_diode_[incr diodes]]
      $cell setLocation {*}[[$iterm getInst] getLocation]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
  legalize_changed $placed
  filler_placement $fill_masters
  global_connect
  puts "eco: antenna pass $pass, [llength $violations] nets over the ratio, $diodes diodes beside gates so far"
  route_around_clocks antennas_$pass [changed_cells $placed]
}
hook_route_check $report_dir/drc.rpt
check_antennas -report_file $report_dir/antenna.rpt

save_stage $design_name eco

# REPORTS
hook_extract $rcx_rules $signoff_capacitance_share
report_stage eco
