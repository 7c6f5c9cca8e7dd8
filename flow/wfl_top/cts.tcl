source flow/wfl_top/session.tcl
source flow/wfl_top/report.tcl
source flow/common/capture.tcl
open_top_stage groute
read_top_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
hold_capture_flops $sram_master

# CLOCK TREES
# core_clk reaches the four partition pins, whose views give the partition's
# own insertion delay, so the tree clocks them that much earlier than the top's
# registers. The tree is balanced on estimated wires, and the routed wires of
# the queue band's branches come out later than those of the strips, so the
# band's registers are built early by that much. The queue SRAMs get their
# clock earlier still, as in the partition, because the read path from DOUT has
# little margin. axi_clk gets a tree of its own from its port. The tree leaves
# out the cells of drive 1 and 2: balanced on estimated wires, their delay on
# long routed wires came out far later, and the registers behind no clock gate,
# which the tree pads with such cells, arrived up to 0.6 ns after the rest
# (top-final-5).
set band_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    set box [$inst getBBox]
    set band_top [expr {$band_top == 0 ? [$box yMin] : min($band_top, [$box yMin])}]
  }
}
set band_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [list $sram_master $part_master]} continue
  lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
  if {$y < $band_top} {
    lappend band_pins $pin
  }
}
set_clock_latency [expr {-$band_clock_lead}] $band_pins
puts [format "cts: %d band registers %.2f ns early" [llength $band_pins] $band_clock_lead]
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set lead [expr {$band_clock_lead + $sram_clock_lead}]
  foreach {pattern trim} $sram_clock_trim {
    if {[string match $pattern [get_full_name $cell]]} {
      set lead [expr {$lead + $trim}]
    }
  }
  set_clock_latency [expr {-$lead}] [get_pins -of_objects $cell -filter "name =~ ?_CLK"]
  puts [format "cts: %s clock pins %.2f ns early" [get_full_name $cell] $lead]
}
hook_clock_tree $cts_max_skew -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
time_scan_paths $scan_enable

# AXI CLOCK DELAY
# The two clocks are one synchronous pair, but axi_clk has the shorter tree.
# Buffers at its root bring its registers to the mean arrival of core_clk's in
# the strips, so that the crossings see no skew from the trees once routed.
set band_names [dict create {*}[concat {*}[lmap pin $band_pins {list [get_full_name $pin] 1}]]]
proc mean_arrival {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list $::sram_master $::part_master] ||
        [dict exists $::band_names [get_full_name $pin]]} {
      continue
    }
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {[regexp {\((?:core|axi)_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no clock arrival at the registers of $clock"
  }
  expr {$sum / $count}
}
estimate_parasitics -placement
set axi_port [get_ports axi_clk]
set root_net [get_nets -of_objects $axi_port]
lassign [[[ord::get_db_block] findBTerm axi_clk] getFirstPinLocation] found port_x port_y
set core_mean [mean_arrival core_clk slow]
set chain 0
while {[mean_arrival axi_clk slow] < $core_mean + $axi_clock_offset - $axi_clock_step} {
  set loads [get_pins -of_objects $root_net -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell $axi_clock_cell -load_pins $loads -location [list [micron $port_x] [micron $port_y]] \
                -buffer_name axi_clock_delay_$chain -net_name axi_clock_delay_$chain]
  set root_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  incr chain
  estimate_parasitics -placement
  if {$chain > 40} {
    error "cts: 40 buffers ahead of the axi_clk tree do not reach core_clk's arrival"
  }
}
puts [format "cts: %d buffers ahead of the axi_clk tree, registers at %.3f ns against %.3f ns of core_clk (slow)" \
        $chain [mean_arrival axi_clk slow] $core_mean]

# SRAM INPUT DELAYS
# The queue SRAMs ask about 0.4 ns of hold on their inputs at the fast corner.
# Repair would string buffers beside the pins, in the row through which every
# route to the SRAM row passes, so each pin short of hold gets one delay cell
# at its driver instead.
estimate_parasitics -placement
set delayed 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
  insert_buffer -buffer_cell $sram_hold_cell -load_pins $pin -location [list [micron [$box xCenter]] [micron [$box yCenter]]] \
    -buffer_name sram_hold_$delayed -net_name sram_hold_$delayed
  incr delayed
}
puts "cts: $delayed SRAM inputs get a delay cell"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -skip_pin_swap -skip_last_gasp -setup_margin $setup_margin -hold_margin $hold_margin

# DETAILED PLACEMENT
release_capture_flops
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_arrivals $sram_master

save_stage $design_name cts
