# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# BUDGETS
# Delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

proc budget_inputs {outside ports late} {
    set_input_delay {*}$outside -max $late [get_ports $ports]
    set_input_delay {*}$outside -min 0.0 [get_ports $ports]
}

proc budget_outputs {outside ports late} {
    set_output_delay {*}$outside -max $late [get_ports $ports]
    set_output_delay {*}$outside -min 0.0 [get_ports $ports]
}

# Ingress, west edge
budget_inputs $core_outside {in_valid in_data[*]} 3.5
budget_outputs $core_outside in_ready 3.5

# Hard-fail queue, east edge
budget_inputs $core_outside hf_ready 4.3
budget_outputs $core_outside {hf_valid hf_data[*]} 4.3

# Host log, east edge
budget_inputs $core_outside hl_ready 3.9
budget_outputs $core_outside {hl_valid hl_data[*]} 3.9

# AXI4-Lite, north edge
budget_inputs $axi_outside {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready} 7.0
budget_outputs $axi_outside {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid} 7.0

# Scan chains: 0 to 18 shift on the core clock, 19 on the AXI clock
# The scan outputs keep their budgets in the functional mode too. The last flop of each chain drives
# its scan_out directly, so the path exists in both modes, and it is timed and met in both rather
# than left out of the functional constraints.
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} { lappend core_chains "scan_in\[$chain\]" }
budget_inputs $core_outside $core_chains 3.5
budget_inputs $axi_outside {scan_in[19]} 3.5
budget_outputs $core_outside [string map {scan_in scan_out} $core_chains] 3.5
budget_outputs $axi_outside {scan_out[19]} 3.5

# RESETS
# Both resets assert asynchronously and release through the reset synchronizers, so their paths are
# bounded by one core period rather than timed to an edge, and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
