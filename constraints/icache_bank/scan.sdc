source /opt/signoff/sdc.tcl
set scan_ref [at_mean_arrival gpu_clk]

# scan ports at 40% of the period of either mode
set scan_budget [expr {0.4 * [get_property [get_clocks gpu_clk] period]}]
set_input_delay {*}$scan_ref -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_ref -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_ref -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_ref -min 0 [get_ports scan_out*]
