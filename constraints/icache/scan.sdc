source /opt/signoff/sdc.tcl
set scan_gpu [at_mean_arrival gpu_clk]
set scan_fab [at_mean_arrival fab_clk]

# scan ports at 40% of the period of either mode, chains 0 to 7 on gpu_clk and chain 8 on fab_clk
set gpu_budget [expr {0.4 * [get_property [get_clocks gpu_clk] period]}]
set fab_budget [expr {0.4 * [get_property [get_clocks fab_clk] period]}]
set gpu_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set gpu_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$scan_gpu -max $gpu_budget $gpu_scan_in
set_input_delay {*}$scan_gpu -min 0 $gpu_scan_in
set_output_delay {*}$scan_gpu -max $gpu_budget $gpu_scan_out
set_output_delay {*}$scan_gpu -min 0 $gpu_scan_out
set_input_delay {*}$scan_fab -max $fab_budget [get_ports {scan_in[8]}]
set_input_delay {*}$scan_fab -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$scan_fab -max $fab_budget [get_ports {scan_out[8]}]
set_output_delay {*}$scan_fab -min 0 [get_ports {scan_out[8]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$scan_gpu -max $gpu_budget $test_controls
set_input_delay {*}$scan_gpu -min 0 $test_controls

# The enable and test mode are timed on gpu_clk and also reach the fabric domain, where they hold still
# for many cycles around a mode change. Those paths are bounded to one fab_clk period instead of being
# timed against the unrelated gpu_clk edge.
set_max_delay -ignore_clock_latency [get_property [get_clocks fab_clk] period] -from $test_controls -to [get_clocks fab_clk]
set_false_path -hold -from $test_controls -to [get_clocks fab_clk]

# The enable is held low in functional use and switches only between shift and capture, with at least a
# shift period (10 ns) to settle. Its tree spans the whole strip and cannot reach the east end within 60%
# of a gpu_clk period, so it is given two.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks gpu_clk]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks gpu_clk]
