# CLOCKS
create_clock -name core_clk -period 7.8125 [get_ports clk]
set_clock_uncertainty -setup 0.234375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode: the scan muxes pass functional data and the root gate follows clk_en.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low, as the top drives it outside test.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
source constraints/wfl_part.ports.sdc
