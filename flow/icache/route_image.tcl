foreach lef $env(IMAGE_LEF) {
  read_lef $lef
}
read_def $env(IMAGE_DEF)

# At the strip's scale a cell is smaller than a pixel, so the cells show as the placement density, with
# the macros and partitions over it and no wires.
set view {}
foreach control {Nets/* Instances/Physical/*} {
  lappend view -display_option [list $control false]
}
lappend view -display_option [list {Heat Maps/Placement Density} true]
save_image -width $env(IMAGE_WIDTH) {*}$view $env(IMAGE_OUT)
