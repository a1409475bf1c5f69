source [file dirname [info script]]/result.tcl
source [file dirname [info script]]/flat_design.tcl

set key $env(CHECK_KEY)
set corner $env(CHECK_CORNER)
set view $env(CHECK_VIEW)

# the top alone, with each partition as the cell of its timing view
proc read_model_design {} {
  foreach lib [concat $::env(CHECK_LIBERTY_$::env(CHECK_CORNER)) $::env(CHECK_PARTITION_LIBERTY)] {
    read_liberty $lib
  }
  read_verilog [lindex $::env(CHECK_NETLISTS) end]
  link_design $::env(CHECK_TOP)
  set partitions [get_cells -quiet * -filter "ref_name == $::env(CHECK_PARTITION)"]
  if {[llength $partitions] == 0} {
    error "$::env(CHECK_TOP) holds no instance of $::env(CHECK_PARTITION)"
  }
  read_spef $::env(CHECK_TOP_SPEF)
  return [lmap partition $partitions { get_full_name $partition }]
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format "%.2f" $value]
}

# Each partition pin is judged where the path crosses it. In the model that is the pin of the partition's
# cell. Flat, it is the leaf pins that the pin's net reaches inside the partition: its loads for an input,
# its driver for an output. Every path through the pin passes them and no other path does.
proc crossing_pins {partition port direction} {
  if {$::view eq "model"} {
    return [get_pins $partition/$port]
  }
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $partition/$port]]
  if {$net eq ""} {
    error "no net $partition/$port inside the partition"
  }
  set wanted [expr {$direction eq "input" ? "input" : "output"}]
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string match $partition/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]
        && [get_property $pin direction] eq $wanted} {
      lappend pins $pin
    }
  }
  return $pins
}

run_check $key {
  if {$view eq "model"} {
    set partitions [read_model_design]
  } else {
    set partitions [read_flat_design]
  }
  read_mode_constraints
  source_case
  puts "$view: $env(CHECK_TOP) with [llength $partitions] partitions at $corner"
  report_checks -path_delay max -digits 1 > $env(CHECK_REPORTS)/${view}_${corner}_setup.rpt

  # the partition's signal ports, from its cell in the model and its module when flat
  set table [open $env(CHECK_REPORTS)/${view}_$corner.tsv w]
  puts $table "partition\tport\tdirection\tsetup_ps\thold_ps\tpins"
  set counted 0
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      set port [string range [get_full_name $pin] [string length $partition/] end]
      set direction [get_property $pin direction]
      if {$direction ni {input output} || $port in $env(CHECK_SKIP_PORTS)} {
        continue
      }
      set inside [crossing_pins $partition $port $direction]
      if {[llength $inside] == 0} {
        puts $table [join [list $partition $port $direction none none 0] \t]
        continue
      }
      set setup inf
      set hold inf
      foreach leaf $inside {
        foreach {side property} {setup slack_max hold slack_min} {
          set value [slack_text [get_property $leaf $property]]
          if {$value ne "inf" && ([set $side] eq "inf" || $value < [set $side])} {
            set $side $value
          }
        }
      }
      puts $table [join [list $partition $port $direction $setup $hold [llength $inside]] \t]
      incr counted
    }
  }
  close $table
  result [expr {$counted > 0}] $key $view/$corner/ports "$counted partition pins timed"
}
