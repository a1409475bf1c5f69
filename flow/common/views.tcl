source [file dirname [info script]]/load.tcl

set corner $env(FLOW_VIEW_CORNER)
foreach lib $env(FLOW_VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $build/8_fill.odb
# FLOW_VIEW_SPEF and FLOW_VIEW_OUT write a trial view from other parasitics into another folder
read_spef [expr {[info exists env(FLOW_VIEW_SPEF)] ? $env(FLOW_VIEW_SPEF) : "$build/8_fill.rcx.spef"}]

# The driving cell of the clock port would be counted into every arc of the view, which hides hold at the
# top, so the view is made from copies of the constraints without set_driving_cell.
set views [expr {[info exists env(FLOW_VIEW_OUT)] ? $env(FLOW_VIEW_OUT) : "$build/views"}]
file mkdir $views
set ::clock_tree_built 1
foreach sdc $env(FLOW_SDC) {
  set source [open $sdc]
  set copy [open $views/[file tail $sdc] w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_sdc $views/[file tail $sdc]
}
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
report_checks -path_delay min_max -digits 1 > $views/${level}_$corner.paths.rpt
