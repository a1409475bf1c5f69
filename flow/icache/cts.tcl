source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/dfm.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/levels.tcl
source [file dirname [info script]]/../common/trunk.tcl
source [file dirname [info script]]/trunk.tcl

open_corners 4_place
set_routing_layers -signal $signal_layers
pad_cells
set clock_tree_options {}
run_hook noise
run_hook cts

# trunk to the partitions, then the registers' tree balanced against it, then the macros beside its leaves
build_partition_trunk
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}$clock_tree_options
hang_macro_clocks $macro_clocks
pad_cells
detailed_placement
run_hook tree
delay_partition_clocks

# Only the nets into the partitions get the trunk rule of double spacing. With it on the register tree's
# trunk as well, global routing overflowed in the band at the centre, and the router took 16 trunk nets
# off M6 and M7, for up to 19 um.
create_ndr -name $clock_ndr -spacing *2
partition_clock_rule
space_long_tree_nets
clock_trunk_layers

# repair against the built tree, hold at both corners
read_built_constraints
estimate_parasitics -placement
advance_output_registers
place_tree_root
join_trunk_buffers
pad_cells
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
pad_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_top_stage 5_cts
report_corners 5_cts
report_levels 5_cts
save_stage 5_cts
