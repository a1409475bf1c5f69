# clock
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
set_clock_uncertainty -setup 35 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# scan shift holds the enable high throughout
set_case_analysis 1 [get_ports scan_en]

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

# functional ports at 40% of the shift period
set bank_in [get_ports {bank_rst req_* slot_replay_credit miss_ready xlat_* fill_* inv_start inv_asid* inv_window}]
set_input_delay {*}$gpu_ref -max 4000 $bank_in
set_input_delay {*}$gpu_ref -min 0 $bank_in
set bank_out [get_ports {rsp_n_* rsp_s_* slot_busy slot_init slot_replay_push slot_replay_port* slot_replay_target* miss_valid miss_entry* miss_tag* miss_set* miss_asid* inv_sweep_busy inv_stale_busy}]
set_output_delay {*}$gpu_ref -max 4000 $bank_out
set_output_delay {*}$gpu_ref -min 0 $bank_out
