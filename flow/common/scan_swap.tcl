source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl

open_stage 2_pdn
swap_scan_flops
global_connect
report_design_area
save_stage 3_scan
