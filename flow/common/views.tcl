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

# The model times each input from an ideal ramp and adds the whole step slew of the wire behind the pin, far
# more than a driven net gains there. Early tables are indexed as if the edge reached the loads unchanged, so
# that the early and late arcs bracket any driver at the top.
set_input_transition 0 [all_inputs]
set steps {}
foreach port [get_ports * -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set rise 0.0
  set fall 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set rise [expr {max($rise, [get_property $load slew_min_rise])}]
    set fall [expr {max($fall, [get_property $load slew_min_fall])}]
  }
  dict set steps [get_full_name $port] [dict create rise $rise fall $fall]
}

proc step {steps pin edge} {
  if {![dict exists $steps $pin]} {
    return 0.0
  }
  return [dict get $steps $pin $edge]
}

set file [open $views/${level}_$corner.lib]
set lines [split [read $file] \n]
close $file
set templates {}
set edited {}
set shifted 0
foreach line $lines {
  lappend edited $line
  if {[regexp {^  lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {[regexp {^    index_(\d)\("([^"]*)"\);} $line -> axis index]} {
    dict set templates $template $axis $index
    continue
  }
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^      timing\(\)} $line]} {
    set related ""
    set type ""
    set early 0
    continue
  }
  regexp {^        related_pin : "([^"]+)";} $line -> related
  regexp {^        timing_type : (\w+);} $line -> type
  if {[string match "        sdf_cond*" $line]} {
    set early 1
  }
  if {![regexp {^        (rise|fall|cell_rise|cell_fall)(?:_constraint)?\((\w+)\) \{} $line -> kind table]} {
    continue
  }

  # early sides: clock to output, the clock of a setup check, the data of a hold check
  set edge [string map {cell_ {}} $kind]
  set clock_edge [expr {[string match *_falling $type] || $type eq "falling_edge" ? "fall" : "rise"}]
  switch -glob -- $type {
    rising_edge - falling_edge {
      set shift [list 1 [expr {$early ? [step $steps $related $clock_edge] : 0.0}]]
    }
    setup_* - recovery_* {
      set shift [list 1 [step $steps $related $clock_edge]]
    }
    hold_* - removal_* {
      set shift [list 2 [step $steps $pin $edge]]
    }
    min_clock_tree_path {
      set shift [list 1 [step $steps $pin $edge]]
    }
    default {
      set shift {1 0.0}
    }
  }
  lassign $shift axis amount
  if {$amount > 0 && [dict exists $templates $table $axis]} {
    set index [lmap value [split [dict get $templates $table $axis] ,] { format %.3f [expr {$value + $amount}] }]
    lappend edited " index_$axis\(\"[join $index ,]\"\);"
    incr shifted
  }
}
if {$shifted == 0} {
  error "no early table of $views/${level}_$corner.lib was moved"
}
set file [open $views/${level}_$corner.lib w]
puts -nonewline $file [join $edited \n]
close $file
