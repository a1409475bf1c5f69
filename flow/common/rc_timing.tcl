source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock.tcl
if {[file exists $env(FLOW_SETTINGS)/levels.tcl]} {
  source $env(FLOW_SETTINGS)/levels.tcl
}

open_built 8_fill
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_fill.rcx.spef
}
report_corners 8_fill.rcx
if {[info procs report_levels] ne ""} {
  report_levels 8_fill.rcx
}
