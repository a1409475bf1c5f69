source [file dirname [info script]]/../common/load.tcl

open_stage 4_place

# The kit gives M8 and M9 no resistance, which stops the analysis, so they take the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# each partition draws its own Liberty power at the slow corner, the two macros the specification's
set file [open $build/partition/${partition}_slow.power]
set partition_power [string trim [read $file]]
close $file
foreach name [dict keys $partition_origins] {
  set_pdnsim_inst_power -inst $name -power $partition_power
}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

set report [open $build/drop/drop.rpt w]
puts $report [format "partition power %.1f mW each, sources on every %s strap" [expr {$partition_power * 1000}] $supply_pin_layer]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/drop/$net.csv
  set worst 0.0
  set where ""
  set file [open $build/drop/$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {$net eq "VDD" ? 0.63 - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at $x $y"
    }
  }
  close $file
  puts $report [format "%s worst drop %.2f mV, %.2f%% of 0.63 V, at %s" $net [expr {$worst * 1000}] [expr {$worst / 0.63 * 100}] $where]
}
close $report
