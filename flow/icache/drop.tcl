source [file dirname [info script]]/../common/load.tcl
package require json

# typical corner at 0.70 V, as sign-off judges the drop
read_lef $env(KIT_TECH_LEF)
foreach lef [concat $env(KIT_CELL_LEF) $env(FLOW_MACRO_LEF) [partition_view lef]] {
  read_lef $lef
}
foreach lib [concat $env(FLOW_LIBERTY) $build/partition/${partition}_typical.lib] {
  read_liberty $lib
}
read_def $env(DROP_DEF)
read_constraints
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The kit gives M8 and M9 no resistance, which stops the analysis. Sign-off takes M7's 0.401 ohm a square
# for both, which is 1.0025e-2 kohm/um at their least width of 0.04 um.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# each partition draws the power of its own sign-off run
set file [open $env(DROP_PARTITION_REPORT)]
set partition_report [json::json2dict [read $file]]
close $file
if {![dict exists $partition_report figures power_mw]} {
  error "no power_mw in $env(DROP_PARTITION_REPORT)"
}
set partition_power [expr {[dict get $partition_report figures power_mw] / 1000.0}]
foreach name [dict keys $partition_origins] {
  set_pdnsim_inst_power -inst $name -power $partition_power
}

# A macro draws its own Liberty power, which is mostly its clock pin's, and the specification's power on
# top of it, as sign-off counts it. The specification's power alone gave the replay queue a third of its
# current, and an estimate of 1.2% where sign-off read 2.8%.
set macros [lmap inst [[block] getInsts] {
  if {[dict exists $macro_power [[$inst getMaster] getName]]} { set inst } else { continue }
}]
report_power -instances [lmap inst $macros { get_cells [$inst getName] }] -digits 9 > $env(DROP_DIR)/macros.rpt
set file [open $env(DROP_DIR)/macros.rpt]
set report [read $file]
close $file
set lines [list [format "%s, partition power %.2f mW each" [file tail $env(DROP_DEF)] [expr {$partition_power * 1000}]]]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp -line "^\\s*\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+[string map {. \\. [ \\[ ] \\]} $name]\$" $report -> liberty]} {
    error "no power of $name in the report"
  }
  set power [expr {$liberty + [dict get $macro_power [[$inst getMaster] getName]]}]
  set_pdnsim_inst_power -inst $name -power $power
  lappend lines [format "%s %.2f mW (Liberty %.2f mW)" $name [expr {$power * 1000}] [expr {$liberty * 1000}]]
}

# fed over the supply pins on M9, as at sign-off
set over {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $env(DROP_DIR)/$net.csv -enable_em -em_outfile $env(DROP_DIR)/$net.current.csv
  set worst 0.0
  set where ""
  set file [open $env(DROP_DIR)/$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {$net eq "VDD" ? $ir_supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at $x $y"
    }
  }
  close $file
  set share [expr {$worst / $ir_supply * 100}]
  lappend lines [format "%s worst drop %.2f mV, %.2f%% of %.2f V, at %s" $net [expr {$worst * 1000}] $share $ir_supply $where]
  if {$share > $ir_limit_pct} {
    lappend over $net
  }
}
set report [open $env(DROP_DIR)/drop.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $over]} {
  error "static drop over $ir_limit_pct% on $over"
}
