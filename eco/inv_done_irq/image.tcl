foreach lef $env(IMAGE_LEF) {
  read_lef $lef
}
read_def $env(IMAGE_DEF)

# the window around the new cells, which are highlighted, with their wires
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match eco_cell_* [$inst getName]] || [lsearch -exact $env(IMAGE_FLOPS) [string map {\\ {}} [$inst getName]]] >= 0} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set scale [$block getDbUnitsPerMicron]
set margin [expr {8 * $scale}]
set x1 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin) / double($scale)}]
set y1 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin) / double($scale)}]
set x2 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin) / double($scale)}]
set y2 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin) / double($scale)}]

select -type Inst -name eco_cell_* -highlight 0
foreach flop $env(IMAGE_FLOPS) {
  select -type Inst -name $flop -highlight 1
}
select -type Net -name eco_net_* -highlight 2

# only the new cells' own wires are drawn, over the placed cells (selections need the viewer's session)
set view {}
foreach {control value} {Nets/* false Instances/Physical/* false Tracks/* false Misc/Instances/Names false
    Misc/Instances/Pins false} {
  lappend view -display_option [list $control $value]
}
save_image -area [list $x1 $y1 $x2 $y2] -width $env(IMAGE_WIDTH) {*}$view $env(IMAGE_OUT)
puts "window $x1 $y1 $x2 $y2 um"
exit
