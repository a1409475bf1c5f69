source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/dfm.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/report.tcl

open_stage 3_scan
set_routing_layers -signal $signal_layers
pad_cells
if {[file exists $env(FLOW_SETTINGS)/regions.tcl]} {
  source $env(FLOW_SETTINGS)/regions.tcl
}
run_hook place

# first placement, then chains in the order that it left
global_placement -timing_driven -density $place_density
stitch_scan_chains
global_connect
if {[info procs release_guides] ne ""} {
  release_guides
}

# port buffers, electrical and setup repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
pad_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
write_verilog $build/4_place.v
