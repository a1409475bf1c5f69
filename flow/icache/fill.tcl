source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/dfm.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/report.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/levels.tcl

open_built 7_route
run_hook fill

# every row filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 8_fill
write_verilog $build/8_fill.v

extract_corners 8_fill
report_top_stage 8_fill
report_corners 8_fill
report_levels 8_fill
