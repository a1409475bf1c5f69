foreach lef $env(IMAGE_LEF) {
  read_lef $lef
}
read_def $env(IMAGE_DEF)

# whole level
save_image -width 1600 $env(IMAGE_OUT)/8_fill.png

# upper routing layers alone, where the clock trunk and the supply groups run
set upper_view {}
foreach control {Instances/StdCells/* Instances/Physical/* Layers/M1 Layers/M2 Layers/M3 Layers/M4} {
  lappend upper_view -display_option [list $control false]
}
save_image -width 1600 {*}$upper_view $env(IMAGE_OUT)/8_fill_upper.png
