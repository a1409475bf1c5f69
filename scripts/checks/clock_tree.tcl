source [file dirname [info script]]/result.tcl
source [file dirname [info script]]/flat_design.tcl

set key $env(CHECK_KEY)
set corner $env(CHECK_CORNER)
set clock $env(CHECK_CLOCK)
set max_skew $env(CHECK_MAX_SKEW)
set max_insertion $env(CHECK_MAX_INSERTION)

run_check $key {
  set partitions [read_flat_design]
  read_mode_constraints
  source_case

  # register and macro clock pins of both levels
  set sinks {}
  set macros 0
  set partition_sinks 0
  set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
  set macro_cells {}
  foreach name $env(CHECK_MACROS) {
    set macro_cells [concat $macro_cells [get_cells -quiet -hierarchical * -filter "ref_name == $name"]]
  }
  foreach macro $macro_cells {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  set seen {}
  foreach pin $pins {
    if {[dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    lappend sinks [list [get_full_name $pin] $early $late]
    incr macros [expr {[get_property $cell ref_name] in $env(CHECK_MACROS)}]
    foreach partition $partitions {
      incr partition_sinks [string match $partition/* [get_full_name $pin]]
    }
  }
  if {$macros == 0 || $partition_sinks == 0} {
    error "[llength $sinks] sinks of $clock, $macros on macros and $partition_sinks in partitions"
  }

  set report [open $env(CHECK_REPORTS)/arrival_$corner.tsv w]
  puts $report "pin\tearly_ps\tlate_ps"
  foreach sink [lsort -real -index 2 $sinks] {
    puts $report [join $sink \t]
  }
  close $report

  set skew 0
  foreach index {1 2} side {early late} {
    set sorted [lsort -real -index $index $sinks]
    set spread [expr {[lindex $sorted end $index] - [lindex $sorted 0 $index]}]
    if {$spread >= $skew} {
      set skew $spread
      set between "[lindex $sorted 0 0] and [lindex $sorted end 0], $side arrivals"
    }
  }
  set latest [lindex [lsort -real -index 2 $sinks] end]

  result [expr {$skew <= $max_skew}] $key $corner/skew \
    [format "%.1f ps (at most %s) over %d sinks, %d of them macros, between %s" $skew $max_skew [llength $sinks] $macros $between]
  result [expr {[lindex $latest 2] <= $max_insertion}] $key $corner/insertion \
    [format "%.1f ps (at most %s) at %s" [lindex $latest 2] $max_insertion [lindex $latest 0]]
}
