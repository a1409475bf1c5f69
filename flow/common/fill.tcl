source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/dfm.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/corners.tcl

open_built 7_route
run_hook fill

# every row filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 8_fill
write_verilog $build/8_fill.v

extract_corners 8_fill
report_stage 8_fill
report_corners 8_fill
