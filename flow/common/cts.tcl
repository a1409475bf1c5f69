source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/dfm.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/trunk.tcl

open_corners 4_place
set_routing_layers -signal $signal_layers
pad_cells
set clock_tree_options {}
run_hook cts

# register tree, then the macros beside its leaves
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}$clock_tree_options
hang_macro_clocks $macro_clocks
pad_cells
detailed_placement
run_hook tree
clock_trunk_rule
clock_trunk_layers

# repair against the built tree, hold at both corners
read_built_constraints
estimate_parasitics -placement
advance_output_registers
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
report_stage 5_cts
report_corners 5_cts
save_stage 5_cts
