# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# BUDGETS
# Delays count from the mean clock arrival at the partition's registers. The derivation from the
# dock placement is in the floorplan chapter of the specification.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc budget_inputs {ports late} {
    upvar outside outside
    set_input_delay {*}$outside -max $late [get_ports $ports]
    set_input_delay {*}$outside -min 0.0 [get_ports $ports]
}

proc budget_outputs {ports late} {
    upvar outside outside
    set_output_delay {*}$outside -max $late [get_ports $ports]
    set_output_delay {*}$outside -min 0.0 [get_ports $ports]
}

# Records
budget_inputs {rec_valid rec_data[*]} 2.0
budget_outputs rec_ready 2.0

# Results
budget_inputs {hard_ready log_ready} 2.0
budget_outputs {hard_valid hard_data[*] log_valid log_data[*]} 2.0

# Control and status
budget_inputs {part_id[*] cfg_hard_mask[*] cfg_ret_mask[*] cfg_dist_mask[*] cfg_set_id[*] cfg_sweep} 2.0
budget_outputs {sts_busy sts_sweep sts_overflow} 2.0

# Clock enable and reset
budget_inputs clk_en 2.0
budget_inputs rst_n 3.0

# Test
budget_inputs {scan_in[*]} 2.0
budget_outputs {scan_out[*]} 2.0
