source [file dirname [info script]]/load.tcl

read_db $build/8_fill.odb
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
