source constraints/wfl_top.func.sdc

# LEVEL SUMS
# The sums stand beside the queues' output stages, about 1.5 mm from the read data register, and the
# flags that they add lie up to 600 um apart, with the launching queue flops clocked up to 0.6 ns after
# the register file. Synthesis alone is asked to build the whole path in under half the core period,
# so that it chooses a fast adder; sign-off times it on the clocks.
set_max_delay 3.5 -through [get_nets {u_hf_queue.level_sum[*] u_hl_queue.level_sum[*]}]
