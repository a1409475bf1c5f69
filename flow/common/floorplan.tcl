source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/dfm.tcl

read_views
read_verilog $env(FLOW_NETLIST)
link_design $level
read_constraints

# outline
set core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $env(KIT_TRACKS)

# macros and pins
source $env(FLOW_SETTINGS)/macros.tcl
source $env(FLOW_SETTINGS)/pins.tcl

# rows, taps and reserved tracks
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $min_row_length
reserve_level_tracks
set_routing_layers -signal $signal_layers

report_design_area
save_stage 1_floorplan
