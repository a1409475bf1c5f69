# clock
create_clock -name gpu_clk -period 1176 [get_ports gpu_clk]
set_clock_uncertainty -setup 35 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_ref [at_mean_arrival gpu_clk]

# request and bank reset, from registers at the centre up to 300 um away
set request_in [get_ports {bank_rst req_*}]
set_input_delay {*}$gpu_ref -max 470 $request_in
set_input_delay {*}$gpu_ref -min 0 $request_in

# responses cross up to 450 um and the 4:1 response mux into the port register at the top
set response_out [get_ports {rsp_n_* rsp_s_*}]
set_output_delay {*}$gpu_ref -max 700 $response_out
set_output_delay {*}$gpu_ref -min 0 $response_out

# allocator slots at the centre
set_input_delay {*}$gpu_ref -max 470 [get_ports slot_replay_credit]
set_input_delay {*}$gpu_ref -min 0 [get_ports slot_replay_credit]
set slot_out [get_ports {slot_busy slot_init slot_replay_push slot_replay_port* slot_replay_target*}]
set_output_delay {*}$gpu_ref -max 1020 $slot_out
set_output_delay {*}$gpu_ref -min 0 $slot_out

# translation, fill and invalidation at the east end, up to 450 um away
set east_in [get_ports {miss_ready xlat_* fill_* inv_start inv_asid* inv_window}]
set_input_delay {*}$gpu_ref -max 680 $east_in
set_input_delay {*}$gpu_ref -min 0 $east_in
set east_out [get_ports {miss_valid miss_entry* miss_tag* miss_set* miss_asid* inv_sweep_busy inv_stale_busy}]
set_output_delay {*}$gpu_ref -max 1020 $east_out
set_output_delay {*}$gpu_ref -min 0 $east_out
