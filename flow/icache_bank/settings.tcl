source [file dirname [info script]]/../common/settings.tcl

# outline
set die_width 129.28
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
set bottom_routing_layer M2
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

# clock tree
set macro_clock_pin clk
set clock_macro_buffer BUFx12_ASAP7_75t_L
# The SRAMs' own buffers hang from the net two levels above their nearest leaf buffer's output: fed one
# level lower, the tag SRAMs were clocked 43 ps after the partition's mean, behind the leaf level and a
# buffer of their own. The SRAMs' input paths have more than 250 ps of setup slack, and their outputs'
# paths gain hold slack from the earlier clock.
set clock_macro_feed_levels 2
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_advance_below 30
# Output registers short of slack are clocked from a buffer on the net two levels below the port. On the
# 64-target netlist the tree grew a fourth level, and from three levels down the early buffer hung below a
# BUFx4 70 um from its driver and clocked them 57 ps after the mean (miss_tag[13] missed by 30 ps).
set clock_advance_depth 2
set clock_advance_buffer BUFx4_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_ndr clock_trunk
set hold_margin 10

# global and detailed routing
set groute_overflow_limit 0
set groute_slack_floor 20
set routed_setup_margin 5

# static drop at the typical corner, with the specification's macro powers in watts
set macro_power {fakeram_256x128 0.006 fakeram_32x46 0.0012}
set ir_supply 0.70
set ir_limit_pct 1.0
set ir_source_step 2.7

# scan
set scan_chains 2
set scan_chain_clocks {gpu_clk gpu_clk}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_end_pattern {*first_stage*}
set scan_hop_limit 10.0
set scan_hop_buffer BUFx2_ASAP7_75t_L
