# slow and fast corners in one session
# The macros have a typical view only, so the same file serves both corners.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBERTY) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_LIBERTY_FAST) {
    read_liberty -corner fast $lib
  }
}

proc open_corners {name} {
  read_corner_libraries
  read_db $::build/$name.odb
  read_constraints
}

# Port budgets count from the mean clock arrival, which the constraints find only once the tree stands.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc open_built {name} {
  read_corner_libraries
  read_db $::build/$name.odb
  read_built_constraints
}

# Extraction drops the router's patches, so a stage writes its database and DEF before it.
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $::build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$name.spef
  }
}

proc report_corners {name} {
  set reports $::build/reports
  file mkdir $reports
  set file [open $reports/$name.corners.rpt w]
  foreach corner {slow fast} {
    puts $file [format "%-5s setup %8.1f ps  hold %8.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  close $file
  report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/$name.hold_fast.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/$name.setup_slow.rpt
  report_arrivals $reports/$name.arrivals.rpt
  report_clock_latency -digits 1 > $reports/$name.latency.rpt
  report_clock_skew -digits 1 > $reports/$name.skew.rpt
  report_clock_skew -hold -digits 1 >> $reports/$name.skew.rpt
  puts [format "%s hold %.1f ps (slow %.1f, fast %.1f)" $name [worst_slack -min] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

# register clock arrivals against their mean, and the port register farthest from it
proc port_registers {} {
  set registers {}
  foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanout -from [get_ports -filter "direction == input"] -endpoints_only] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $registers
}

# The late arrival is the slow corner's and the early one the fast corner's.
proc report_arrivals {file_name} {
  set ports [port_registers]
  set file [open $file_name w]
  foreach {side property} {late arrival_max_rise early arrival_min_rise} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set time [get_property $pin $property]
      if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && [string is double -strict $time]} {
        dict set arrivals [get_full_name $cell] $time
      }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set far 0
    set far_name ""
    dict for {name time} $arrivals {
      if {[dict exists $ports $name] && abs($time - $mean) > abs($far)} {
        set far [expr {$time - $mean}]
        set far_name $name
      }
    }
    puts $file [format "%-5s mean %6.1f ps  min %6.1f  max %6.1f  port register %+6.1f (%s)" $side $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $far $far_name]
  }
  close $file
}
