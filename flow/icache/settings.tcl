source [file dirname [info script]]/../common/settings.tcl

# outline
set die_width 758.528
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
  u_bank1 {248.832 43.20}
  u_bank2 {387.072 43.20}
  u_bank3 {525.312 43.20}
}
set max_channel 12.0

# macros at the east end, against the east core edge with their pins facing west
set walk_macro fakeram7_128x64
set replay_macro fakeram_32x46
set macro_gap 4.0
set macro_halo 0.5
set group_clearance 1.0
set row_halo_x 1.5
set row_halo_y 1.0

# pins
# Fetch port i is grouped at the middle of core i's quarter of its edge, cores 0 to 3 north and 4 to 7
# south. The check finds a fetch pin's port from its bit index and the widths below.
set fetch_buses {
  fetch_req_valid 1 fetch_req_ready 1 fetch_req_vaddr 40 fetch_req_asid 8 fetch_req_id 3
  fetch_rsp_valid 1 fetch_rsp_data 128 fetch_rsp_fault 1 fetch_rsp_id 3
}
set fetch_group_width 40.0
set pin_sides {
  {gpu_clk gpu_rst_n} top
  {l2_* ahb_* fab_clk fab_rst_n} right
  {scan_* test_mode} left
}
set clock_port gpu_clk
set reset_port gpu_rst_n

# routing
set signal_layers M2-M7
set bottom_routing_layer M2
set top_routing_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set clock_trunk_layers M6-M7

# power
set strap_m5_width 0.12
set strap_m5_spacing 0.6
set strap_m5_pitch 5.4
set strap_m5_offset 1.0
set strap_m6_group_pitch 5.12
set strap_m7_group_pitch 2.56
# The M8 offset puts the meeting of a VDD and a VSS strap over the middle of every M6 group of the
# partitions, and the M9 offset centres a VDD and VSS pair on each partition, eight pitches apart.
set strap_m8_width 0.472
set strap_m8_spacing 0.04
set strap_m8_pitch 1.024
set strap_m8_offset 0.162
set strap_m9_width 1.6
set strap_m9_spacing 1.0
set strap_m9_pitch 17.28
set strap_m9_offset 0.916
set partition_column_half_width 1.28
set strap_m9_reach 3.2
set macro_strap_width 0.12
set macro_strap_spacing 0.12
set macro_strap_pitch 0.72
set macro_strap_offset 0.18
set supply_pin_layer M9
set macro_power {fakeram7_128x64 0.0025 fakeram_32x46 0.0012}
set ir_supply 0.70
set ir_limit_pct 1.5

# placement
set place_density 0.40
set setup_margin 0
set centre_half_width 66.0
set port_stage_width 40.0
set port_stage_depth 36.0
set east_margin 12.0

# clock tree
set macro_clock_pin clk
set partition_clock_pin gpu_clk
set clock_macro_buffer BUFx12_ASAP7_75t_L
set clock_macro_feed_levels 1
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_advance_below 30
# At the top the early buffer of an output register hangs on the net that feeds the register's leaf buffer.
# Three levels below the port reached a net beside the root, 420 um from the response registers of port 7,
# which it clocked 250 ps ahead of the mean: 849 hold buffers on fetch_rsp_data and 0.47 ns of slew at the
# early buffer's input.
set clock_advance_depth 99
set clock_advance_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_ndr clock_trunk
set clock_spaced_length 40.0
set clock_trunk_buffer BUFx12_ASAP7_75t_L
# The root buffer stands in the top row with its input under the port, so that the port's net stays within
# 1 um of its pins. From 3 um down the router ran it over M4.
set clock_trunk_root_depth 0.27
set clock_trunk_branch_height 12.0
# The last buffer above a partition's clock pin stands 6 um up, so that its net climbs to M7 on the way.
# From 2 um the router took the short way down on M3 and M5.
set clock_trunk_leaf_height 6.0
# The tree builder balances the top's registers against the partitions' maximum clock tree path, so a
# partition whose tree has a late tail draws the top's registers later than the partitions' own median. With
# one BUFx2 (33.4 ps) and a tail of 30 ps in the partition's tree, the medians were 449.5 and 487.3 ps at SS
# and the skew over both levels 116.4 ps, from the partitions' early port registers to the top's latest. With
# three (70.6 ps) the skew was 90.3 ps, but the top's inputs lost their setup in flat timing (-3.7 ps at
# l2_req_ready), whose port budgets count from the mean clock arrival over both levels. Two buffers, about
# 52 ps, sit between the two.
set clock_partition_delay 55
set clock_delay_buffer BUFx2_ASAP7_75t_L
# The port budgets count from the register nearest the mean clock arrival, which the flow picks among the top's
# registers and sign-off among those of both levels, and the router's extraction reads more capacitance than
# sign-off's. With a margin of 10 ps a hold path from l2_rsp_data read +10.1 ps in the flow and -4.7 ps flat.
set hold_margin 20

# global and detailed routing
set long_bus_loads 8
set long_bus_segment 20.0
set long_bus_layers {150 M4-M7 400 M6-M7}
# The gcells that straddle the partitions' north edges near the centre keep only a few tracks above the
# blocks, and up to ten of their edges end one track over the capacity that the reserved tracks leave.
# The router finds free tracks on every one, and a route with four such edges was detailed with no
# violation. A full second route to clear them lost 23 ps of setup.
set groute_overflow_limit 10
# Chains 0, 6 and 7 end in the register block at the east end, and their scan outputs on the west edge are
# timed in the functional mode too. The global route prices those wires up to 24 ps worse than the detailed
# route does, so its floor sits below them.
set groute_slack_floor 25
set groute_setup_margin 10
set routed_setup_margin 5

# scan: chain 2b+c runs through u_bank<b> scan_in[c] and scan_out[c], chain 8 takes fab_clk
set scan_chains 9
set scan_chain_clocks {gpu_clk gpu_clk gpu_clk gpu_clk gpu_clk gpu_clk gpu_clk gpu_clk fab_clk}
set scan_partition_chains 2
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_end_pattern {*first_stage*}
set scan_hop_limit 10.0
set scan_hop_buffer BUFx2_ASAP7_75t_L
