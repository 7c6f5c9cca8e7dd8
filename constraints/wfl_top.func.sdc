# CLOCKS
# axi_clk is divided from the core clock outside, and its edges fall on every second core edge, so
# the two are timed as one synchronous pair.
set core_period 7.8125
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period 15.625 -waveform {0 7.8125} [get_ports axi_clk]
set_clock_uncertainty -setup 0.234375 [get_clocks core_clk]
set_clock_uncertainty -setup 0.46875 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# MODE
# Functional mode: the scan muxes pass functional data and every gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
source constraints/wfl_top.ports.sdc
