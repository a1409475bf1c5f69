# a level that places partitions keeps their abstracts beside its DEF
foreach lef [concat $env(IMAGE_LEF) [glob -nocomplain [file dirname $env(IMAGE_DEF)]/partition/*.lef]] {
  read_lef $lef
}
read_def $env(IMAGE_DEF)

# whole level
save_image -width 1600 $env(IMAGE_OUT)/4_place.png

# macros, supply grid and pins alone
set grid_view {}
foreach control {Instances/StdCells/* Instances/Physical/* Layers/M1 Layers/M2 Layers/M3 Layers/M4} {
  lappend grid_view -display_option [list $control false]
}
save_image -width 1600 {*}$grid_view $env(IMAGE_OUT)/4_place_grid.png
