lassign $argv level out_dir sdc threads
set rtl_files [lrange $argv 4 end]

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The macro's Liberty comes last, because the first file sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef

# Scan flops are put in by the layout flow, one for one, so synthesis must not use them as enable muxes.
# The plain gate and the hold cell are barred as in the platform; the scan gate stays free for gating.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN RULES
# Registers keep their names and polarity so that the equivalence check and the RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
if {$level eq "wfl_top"} {
    set_reset_inputs {rst_n axi_rst_n}
    # The partition is hardened apart and placed as a block.
    read_rtl -top $level -blackbox wfl_part $rtl_files
} else {
    set_reset_inputs rst_n
    read_rtl -top $level $rtl_files
}

read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATING
# The partition runs behind its root gate alone. The top's register banks get gates from their enables.
if {$level eq "wfl_top"} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4
}

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results
report_cell_usage
report_checks -path_count 5
