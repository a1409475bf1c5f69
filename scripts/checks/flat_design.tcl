# both levels linked as one design, each with its own parasitics
proc read_flat_design {} {
  foreach lib $::env(CHECK_LIBERTY_$::env(CHECK_CORNER)) {
    read_liberty $lib
  }
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)

  set partitions [get_cells -quiet * -filter "ref_name == $::env(CHECK_PARTITION)"]
  if {[llength $partitions] == 0} {
    error "$::env(CHECK_TOP) holds no instance of $::env(CHECK_PARTITION)"
  }
  read_spef $::env(CHECK_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(CHECK_PARTITION_SPEF)
  }
  return [lmap partition $partitions { get_full_name $partition }]
}

# The committed SDC reads the mean clock arrival, which needs the propagated tree in place first.
proc read_mode_constraints {} {
  set ::clock_tree_built 1
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

# loaded drivers without parasitics, tie cells aside
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    if {[get_property $pin is_port] || ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend missing $name
    }
  }
  return $missing
}
