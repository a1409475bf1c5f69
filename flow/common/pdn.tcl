source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/dfm.tcl
source [file dirname [info script]]/power.tcl

open_stage 1_floorplan
source $env(FLOW_SETTINGS)/grid.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 2_pdn
