source [file dirname [info script]]/../common/settings.tcl

# outline
set die_width 122.368
set die_height 95.04
set core_margin_x 0.216
set core_margin_y 0.27
set target_utilization 52
set max_slvt_share 32
set reserved_m6_shift 0
set reserved_m7_shift 0

# pins: the edge of each group of ports, and the clock at the middle of the north edge
set pin_sides {
  {req_* bank_rst gpu_clk} top
  {rsp_n_*} top
  {slot_* miss_* xlat_* inv_*} top
  {rsp_s_*} bottom
  {fill_*} bottom
  {scan_*} left
}
set clock_port gpu_clk

# routing
set signal_layers M2-M6
set top_routing_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# macros
set data_macro fakeram_256x128
set tag_macro fakeram_32x46
set macro_halo 1.0
set row_halo_x 3.0
set row_halo_y 1.0
set tag_channel 4.0
set tag_top_margin 0.0

# power
set strap_m5_width 0.12
set strap_m5_spacing 0.6
set strap_m5_pitch 5.4
set strap_m5_offset 1.0
set strap_m6_group_pitch 5.12
set tag_strap_width 0.12
set tag_strap_spacing 0.12
set tag_strap_pitch 0.72
set tag_strap_offset 0.18

# placement
set place_density 0.62
set setup_margin 0

# scan
set scan_chains 2
set scan_chain_clocks {gpu_clk gpu_clk}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_end_pattern {*first_stage*}
set scan_hop_limit 10.0
set scan_hop_buffer BUFx2_ASAP7_75t_L
