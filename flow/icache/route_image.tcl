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

# cells, macros, partitions and the clock nets, without the supply grid and the signal wires
set view {}
foreach {control value} {Nets/Signal false Nets/Power false Nets/Ground false Nets/Clock true Instances/Physical/* false
    {Heat Maps/Placement Density} false Misc/Instances/Names false Misc/Instances/Pins false Tracks/* false} {
  lappend view -display_option [list $control $value]
}
save_image -width [expr {3 * $env(IMAGE_WIDTH)}] {*}$view [file rootname $env(IMAGE_OUT)]_overview.png
