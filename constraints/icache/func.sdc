# clocks
create_clock -name gpu_clk -period 1176 [get_ports gpu_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks gpu_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {gpu_clk fab_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_32x46}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_ref [at_mean_arrival gpu_clk]
set fab_ref [at_mean_arrival fab_clk]

# fetch ports
set fetch_in [get_ports {fetch_req_valid* fetch_req_vaddr* fetch_req_asid* fetch_req_id*}]
set_input_delay {*}$gpu_ref -max 410 $fetch_in
set_input_delay {*}$gpu_ref -min 0 $fetch_in
set fetch_out [get_ports {fetch_req_ready* fetch_rsp_*}]
set_output_delay {*}$gpu_ref -max 410 $fetch_out
set_output_delay {*}$gpu_ref -min 0 $fetch_out

# fill port
set fill_in [get_ports {l2_req_ready l2_rsp_valid l2_rsp_data* l2_rsp_id* l2_rsp_last l2_rsp_error}]
set_input_delay {*}$gpu_ref -max 650 $fill_in
set_input_delay {*}$gpu_ref -min 0 $fill_in
set fill_out [get_ports {l2_req_valid l2_req_addr* l2_req_line l2_req_id* l2_rsp_ready}]
set_output_delay {*}$gpu_ref -max 650 $fill_out
set_output_delay {*}$gpu_ref -min 0 $fill_out

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab_ref -max 1250 $ahb_in
set_input_delay {*}$fab_ref -min 0 $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_output_delay {*}$fab_ref -max 1250 $ahb_out
set_output_delay {*}$fab_ref -min 0 $ahb_out

# Both resets are asserted asynchronously and released through reset_sync, so each pin is bounded to one
# period of its own clock and keeps no hold check. The zero input delay only makes each pin a clocked start
# point; the bound sets its requirement.
set_input_delay {*}$gpu_ref 0 [get_ports gpu_rst_n]
set_input_delay {*}$fab_ref 0 [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports gpu_rst_n]
set_false_path -hold -from [get_ports gpu_rst_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# fabric to gpu_clk
# The request crosses through a two-flop synchronizer, bounded to one gpu_clk period so that its skew to the
# payload stays small. The payload is written before the request rises and held until the acknowledge
# returns, so it is bounded the same way and needs no hold check.
set request_sync [get_cells {u_control.u_cdc_handshake.u_req_sync.first_stage*}]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks fab_clk] -to $request_sync
set_false_path -hold -from [get_clocks fab_clk] -to $request_sync
set payload [get_cells {u_control.u_cdc_handshake.payload*}]
set_max_delay -ignore_clock_latency 1176 -from $payload -to [get_clocks gpu_clk]
set_false_path -hold -from $payload -to [get_clocks gpu_clk]

# gpu_clk to fabric
# Ready, busy, acknowledge and the interrupt cross through two-flop synchronizers. The read data is held by
# the register block until the synchronized acknowledge lets the slave load it, one fab_clk cycle later at
# the earliest.
set status_sync [get_cells {u_control.u_cdc_handshake.u_status_sync.first_stage* u_control.u_cdc_handshake.u_irq_sync.first_stage*}]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks gpu_clk] -to $status_sync
set_false_path -hold -from [get_clocks gpu_clk] -to $status_sync
set read_data [get_cells {u_control.u_ahb_slave.ahb_hrdata*}]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks gpu_clk] -to $read_data
set_false_path -hold -from [get_clocks gpu_clk] -to $read_data
