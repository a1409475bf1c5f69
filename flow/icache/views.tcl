source [file dirname [info script]]/../common/load.tcl

set corner $env(VIEW_CORNER)
set views $env(VIEW_DIR)
file mkdir $views

foreach lib $env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $build/$env(VIEW_SOURCE).odb

# The model would count the input driver into every arc, so the constraints are read without it.
foreach sdc $env(FLOW_SDC) {
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set copy $views/$level.[file tail $sdc]
  set file [open $copy w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $file
  read_sdc $copy
}
source $env(KIT_RC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib.new
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef.new
}

# the partition's own power at this corner, which the top's drop analysis takes for each copy
with_output_to_variable power_report { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total]} {
  error "no total in the power report"
}
set file [open $views/${level}_$corner.power.new w]
puts $file $total
close $file
