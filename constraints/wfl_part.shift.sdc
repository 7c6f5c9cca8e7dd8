# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Scan shift: every flop takes its scan input and the root gate passes the clock whatever clk_en holds.
set_case_analysis 1 [get_ports scan_en]
# Scan shift runs in test mode.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
source constraints/wfl_part.ports.sdc
