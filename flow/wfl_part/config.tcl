# DESIGN
set design wfl_part
set sdc_func constraints/wfl_part.func.sdc

# FLOORPLAN
# Sizes are derived in the floorplan chapter of the specification.
set utilization_pct 62
set die_width 1422.24
set die_height 835.38
set core_margin_x 3.84
set core_margin_y 3.78
set macro_gap 4.80
set macro_halo_x 4.80
set macro_halo_y 7.56

# Way 0 forms the north row with its pins facing south, way 1 the south row facing north.
set macro_orientations {
    {way0 R0}
    {way1 MX}
}

# The partition is placed in all four orientations, so its pins must stay on track in each.
set four_orientations 1
set partition_masters {}

# SCAN
set scan_enable scan_en
set scan_keep_plain {}
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
    {scan_in[2] scan_out[2] clk}
    {scan_in[3] scan_out[3] clk}
}
set scan_band 30.24                       ;# eight rows to a band of the serpentine

# PINS
set pin_edge west
set pin_sides {{* west}}
set pin_layer Metal3
set pin_pitch_tracks 2
set pin_size {0.80 0.20}
set pin_order {
    scan_en test_mode scan_in[*] scan_out[*]
    part_id[*] cfg_hard_mask[*] cfg_ret_mask[*] cfg_dist_mask[*] cfg_set_id[*] cfg_sweep
    sts_busy sts_sweep sts_overflow[*]
    rec_valid rec_data[*] rec_ready
    clk rst_n clk_en
    hard_ready hard_valid hard_data[*]
    log_ready log_valid log_data[*]
}

# POWER GRID
set rail_width 0.44
set strap_m5_width 2.00
set strap_m5_pitch 37.80
set strap_m5_offset 18.90
set strap_tm1_width 4.00
set strap_tm1_pitch 68.40
set strap_tm1_offset 32.00

# PLACEMENT
set place_density 0.70
set capture_flops_near_macros 1

# SPARE CELLS
set spare_band_groups 8                   ;# two lines of four across the logic band
set spare_edge_groups 4                   ;# beside the pins
set spare_groups {}
for {set index 0} {$index < $spare_band_groups} {incr index} { dict set spare_groups band$index small }
for {set index 0} {$index < $spare_edge_groups} {incr index} { dict set spare_groups edge$index small }

# CLOCK TREE
set cts_cluster_size 8                    ;# the library's fanout limit binds clock nets too
set cts_max_skew 0.15
set sram_clock_lead 0.22                  ;# SRAM clock pins ahead of the registers, slow corner; routing adds up to 0.06

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.10                      ;# IHP's SRAM write ports need it at sign-off

# ROUTING
# Placement estimates congestion with one adjustment for all layers; the router takes one for each.
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_layer_adjustment 0.30
set route_layer_adjustments {Metal2 0.60 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_setup_floor -0.05               ;# worst setup on global routes that detailed routing may start from
set diode_master sg13g2_antennanp
set antenna_ratio_margin 30
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
