source [file dirname [info script]]/../common/settings.tcl

# outline
set die_width 730.88
set die_height 182.72
set core_margin_x 0.216
set core_margin_y 0.27
set max_slvt_share 32
set reserved_m6_shift 0
set reserved_m7_shift 0

# partitions, west to east, on the 6.912 by 8.64 um grid that keeps tracks, sites and rows in step
set partition icache_bank
set partition_origins {
  u_bank0 {110.592 43.20}
  u_bank1 {241.920 43.20}
  u_bank2 {373.248 43.20}
  u_bank3 {504.576 43.20}
}

# routing
set signal_layers M2-M7
set top_routing_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# scan: chains 0 to 7 through the partitions on gpu_clk, chain 8 on fab_clk
set scan_chains 9
set scan_chain_clocks {gpu_clk gpu_clk gpu_clk gpu_clk gpu_clk gpu_clk gpu_clk gpu_clk fab_clk}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_end_pattern {*first_stage*}
set scan_hop_limit 10.0
set scan_hop_buffer BUFx2_ASAP7_75t_L
