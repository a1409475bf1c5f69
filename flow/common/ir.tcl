source [file dirname [info script]]/load.tcl

# typical corner, as sign-off judges the drop
foreach lib $env(FLOW_VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $build/8_fill.odb
set ::clock_tree_built 1
read_constraints
read_spef $build/8_fill.spef

# the macros draw the specification's power
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# sources every ir_source_step along each supply pin
set ir $build/ir
file mkdir $ir
set report [open $ir/drop.rpt w]
set over {}
foreach net {VDD VSS} {
  set sources [open $ir/$net.vsrc w]
  foreach bpin [[[block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      for {set x [expr {[microns [$box xMin]] + 1.0}]} {$x < [microns [$box xMax]]} {set x [expr {$x + $ir_source_step}]} {
        puts $sources [format "%.3f, %.3f, 0.5, %.3f" $x $y [expr {$net eq "VDD" ? $ir_supply : 0.0}]]
      }
    }
  }
  close $sources
  analyze_power_grid -net $net -vsrc $ir/$net.vsrc -voltage_file $ir/$net.csv

  set worst 0.0
  set where ""
  set file [open $ir/$net.csv]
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
  puts $report [format "%s worst drop %.2f mV, %.2f%% of %.2f V, at %s" $net [expr {$worst * 1000}] \
    [expr {$worst / $ir_supply * 100}] $ir_supply $where]
  if {$worst / $ir_supply * 100 > $ir_limit_pct} {
    lappend over $net
  }
}
close $report
if {[llength $over]} {
  error "static drop over $ir_limit_pct% on $over"
}
