set_clock_uncertainty -setup 300 [get_clocks gpu_clk]
