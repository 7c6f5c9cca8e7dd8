# DESIGN
set design_name wfl_top
set build_dir [expr {[info exists env(TOP_BUILD_DIR)] ? $env(TOP_BUILD_DIR) : "build/wfl_top"}]   ;# a trial run goes elsewhere
set thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set part_master wfl_part
set partition_masters [list $part_master]

# Inputs from the other flows. The environment may point at other copies of the
# partition views.
set netlist_file build/wfl_top/synth/synth.v
set sdc_file constraints/wfl_top.func.sdc
set part_view_dir build/wfl_part/views
foreach {name variable} {WFL_TOP_NETLIST netlist_file WFL_TOP_SDC sdc_file WFL_PART_VIEWS part_view_dir} {
  if {[info exists env($name)]} {
    set $variable $env($name)
  }
}
set part_lef $part_view_dir/$part_master.lef
set part_lib(slow) $part_view_dir/${part_master}_slow.lib
set part_lib(fast) $part_view_dir/${part_master}_fast.lib
set block_lefs [list $part_lef]

# FLOORPLAN
# Die at 1.5:1; the derivation is in the integration notes. The width is whole
# sites and the height whole tracks, and the cluster sits on whole sites and
# rows, so every partition pin falls on a top track.
set utilization_pct 64
set four_orientations 0
set die_width 3078.72
set die_height 2052.54
set track_pitch 0.42                ;# horizontal layers; vertical ones step by a site
set core_margin_x 4.80
set core_margin_y 3.78
set channel_x 49.92                 ;# between the partition columns
set channel_y 49.14                 ;# between the partition rows, 13 rows
set channel_limit 50.0              ;# widest plain channel that the outline rule allows
set repeater_rows {4 5 6}           ;# rows of the channel between the partition rows cut for repeaters
set repeater_east_reach 720.0       ;# length of the east arm's rows, from the crossing
set repeater_masters {sg13g2_buf_* sg13g2_inv_*}
set repeater_density 0.70           ;# limit on the channel rows, apart from the top's utilization
set west_strip 85.92                ;# ingress and the docks of u_part0 and u_part1
set sram_gap 9.60                   ;# between neighbouring queue SRAMs
set sram_halo 4.80                  ;# keep-out on every side of a queue SRAM
set macro_halo_x 0.96               ;# least keep-out of every block, partitions too
set macro_halo_y 0.96
set macro_orientations {
  {^u_part0$ R0}
  {^u_part1$ MX}
  {^u_part2$ MY}
  {^u_part3$ R180}
  {. MX}
}

# PINS
set pin_sides {
  {in_* west} {scan_* west} {test_mode west}
  {hf_* east} {hl_* east}
  {clk north} {rst_n north} {axi_* north} {s_axi_* north}
}
set pin_layers_x {Metal3 Metal5}    ;# west and east edges
set pin_layers_y {Metal2 Metal4}    ;# north edge
set pin_step_x 0.84
set pin_step_y 0.96
set north_pin_overhang 2.4          ;# north pins beyond the channel, joined along the top margin

# POWER GRID
set rail_width 0.44
set sram_strap_width 2.0            ;# Metal5 over the queue SRAMs
set sram_strap_pitch 60.0            ;# leaves Metal5 over the SRAMs to the east-west routes
set top1_strap_width 4.0            ;# TopMetal1 over the top's own rows and SRAMs
set top1_strap_pitch 75.0            ;# routes that cross the SRAM row change tracks on TopMetal1
set top2_strap_width 10.0           ;# TopMetal2, the chip's straps
set top2_strap_pitch 75.6
set supply_pin_length 10.0          ;# strap ends on the west and east die edges

# SCAN
# Chains 0 to 15 run inside the partitions; the top stitches its own four.
set scan_enable scan_en
set scan_keep_plain {}
set scan_chains {
  {scan_in[16] scan_out[16] clk}
  {scan_in[17] scan_out[17] clk}
  {scan_in[18] scan_out[18] clk}
  {scan_in[19] scan_out[19] axi_clk}
}
set scan_band 30.24                 ;# height of the bands that the chains run along
set scan_no_end {*reset_sync.first_stage*} ;# flops that may not end a chain

# PLACEMENT
set place_density 0.70
set place_overflow 0.03             ;# cells left over partitions at the end of global placement
set port_register_levels 3         ;# a port register, behind at most two cells
set unit_fanout_limit 24            ;# nets above this join no cell to a unit
set unit_density 0.70               ;# sizes the regions of the ingress and the register file
set axi_density 0.50                ;# the register file at the channel foot, where the channel routes turn
set sync_box 30.24                  ;# side of the box that holds the core reset synchronizer
set route_buffer_cell sg13g2_buf_8  ;# reset branches and the ends of long routes
set record_buffer_cell sg13g2_buf_16 ;# records, up over u_part1 to the channel rows
set record_repeater_cell sg13g2_buf_16 ;# records in the west arm, to the west docks and the east arm
set repeater_cell sg13g2_buf_8      ;# other repeaters in the channel rows
set corner_buffer_cell sg13g2_buf_8 ;# results of the south-west dock, from the band corner's foot
set tree_cell sg13g2_buf_4          ;# reset tree, loads close together
set tree_trunk_cell sg13g2_buf_16   ;# reset tree, loads far apart
set tree_trunk_span 400.0           ;# spread of the loads (x plus y, um) that makes a trunk

set settings_reach 800.0             ;# offsets of a settings net's two repeaters from its band buffer, together
set settings_margin 20.0            ;# of that reach, for the band buffer's legalization

# SPARE CELLS
set spare_groups {
  hf_queue queue
  hl_queue queue
  axi_regs registers
  west_strip small
  east_strip small
  band_west small
  band_east small
}

# CLOCK TREE
set cts_cluster_size 8              ;# the library's fanout limit binds clock nets too
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} ;# no drive 1 or 2: their delay follows the wire's load, which the tree reads from estimates
set band_clock_lead 0.25            ;# band registers ahead of the strips: 0.35 ns in top-final-3, less since the band routes shorter
set sram_clock_lead 0.18            ;# queue SRAM clock pins ahead of the band's registers: 0.08 came out at 0.02 to 0.16 ns
set sram_clock_trim {}               ;# more lead for single SRAMs, by name pattern and ns
set cts_ndr root_only               ;# wider rules on the trunk alone, which crosses the crowded channel foot
set sram_hold_cell sg13g2_dlygate4sd3_1
set axi_clock_cell sg13g2_buf_4      ;# delay ahead of the axi_clk tree
set axi_clock_step 0.10             ;# least gap between the clocks' mean arrivals that a further buffer closes
set axi_clock_offset 0.0            ;# axi_clk registers after the strips' estimated mean
set setup_margin 0.05
set hold_margin 0.10                ;# IHP's SRAM write ports need it at sign-off
set eco_setup_margin 0.05
set eco_slew_margin 20              ;# percent of each slew limit, on sign-off's parasitics: 5 left an unbuffered 610 um net at 95 % (clock-trial-3)
set sram_lead_max 0.25              ;# routed lead of a queue SRAM's clock, slow corner, above which buffers delay it
set sram_lead_window 0.30           ;# the specification's upper limit on that lead
set sram_lead_min 0.12              ;# routed lead below which the SRAM's leaf loses trim cells, slow corner (window from 0.10)
set sram_lead_cell sg13g2_buf_4
set sram_lead_cells_max 6
set eco_sram_hold_margin 0.03       ;# SRAM inputs nearer a hold miss at the fast corner get a delay cell

# CLOCK ROUTE AND TRIM
set clock_trunk_rule clock_trunk    ;# double width and spacing
set clock_trunk_height 3            ;# least levels of the tree below a trunk net: 1 and 2 overflowed the band in clock-trial-1
set part_clock_insertion 1.34       ;# partition flops' mean arrival from the clock pin, slow corner (part-route-5)
set clock_trim_rounds 3
set sram_routed_lead 0.22           ;# queue SRAM clock pins ahead of the middle of their capture flops: at 0.17 ns one led by 0.00 ns at the fast corner
set clock_reference_share 0.99      ;# leaves at or before the reference, which take delay to reach it
set clock_trim_tolerance 0.04       ;# ns from its target that a leaf is left alone
set clock_delay_least 0.09          ;# least gap that a delay cell closes
set clock_leaf_buffer sg13g2_buf_8  ;# a trimmed leaf's own driver
set clock_leaf_buffer_delay 0.15    ;# what it adds to the leaf, slow: 0.10 left leaves up to 0.25 ns late
set clock_delay_cells {sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.245 sg13g2_dlygate4sd2_1 0.295 sg13g2_dlygate4sd3_1 0.59} ;# in front of a leaf's buffer, with their delay at the slow corner
set clock_capture_cells {sg13g2_buf_2 0.12} ;# the same for the leaves of queue SRAMs and their capture flops

# ROUTING
set min_routing_layer Metal2              ;# Metal1 stays with the cells' pins and rails
set max_routing_layer TopMetal1
set signoff_capacitance_share 0.12 ;# sign-off extracts 12 % more capacitance at the slow corner
set route_setup_margin 0.05         ;# kept in hand by repair on the global route's wires
set route_slew_margin 10            ;# percent of each slew limit, likewise
set routed_setup_margin 0.30        ;# repair on extracted wires: the router read long band paths up to 0.3 ns better than sign-off
set routed_slew_margin 20           ;# percent of each slew limit, likewise
set route_setup_floor -0.05         ;# worst setup on global routes that detailed routing may start from
set route_overflow_limit 20         ;# single-track overflows over the SRAM row and at the channel foot that detailed routing may start from
set diode_master sg13g2_antennanp
set antenna_ratio_margin 30
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
