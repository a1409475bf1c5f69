source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/dfm.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/levels.tcl
source [file dirname [info script]]/buses.tcl
source [file dirname [info script]]/../common/trunk.tcl
source [file dirname [info script]]/trunk.tcl

open_built 6_groute
clock_trunk_layers
partition_clock_rule
keep_buses_up
run_hook noise
run_hook route
lift_trunk_guides

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $build/reports/7_route.drc.rpt
pad_cells
run_hook routed
repair_trunk_wires [list -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $build/reports/7_route.trunk_drc.rpt]
check_antennas -report_file $build/reports/7_route.antenna.rpt

save_stage 7_route

extract_corners 7_route
report_top_stage 7_route
report_corners 7_route
report_levels 7_route
