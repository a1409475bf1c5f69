source [file dirname [info script]]/result.tcl
source [file dirname [info script]]/flat_design.tcl

set key $env(CHECK_KEY)
set corner $env(CHECK_CORNER)
set view $env(CHECK_VIEW)
set reports $env(CHECK_REPORTS)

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

# commands of a written SDC, one to a line
proc sdc_lines {path} {
  set stream [open $path]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set lines {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# early and late arrival of the rising edge of a clock at a pin
proc clock_arrival {clock name} {
  with_output_to_variable text { report_arrival -digits 4 [get_pins $name] }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $name"
  }
  return [list $early $late]
}

set budget_pattern {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}

# the constraints as the flat session resolved them, and the clock arrival at each budget's reference
proc write_flat_record {} {
  write_sdc -digits 4 $::reports/flat_$::corner.sdc
  set record [open $::reports/flat_${::corner}_references.tsv w]
  puts $record "clock\tpin\tearly_ps\tlate_ps"
  set seen {}
  foreach line [sdc_lines $::reports/flat_$::corner.sdc] {
    if {![regexp $::budget_pattern $line -> command value options reference]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
      error "budget without a clock: $line"
    }
    if {![dict exists $seen $clock $reference]} {
      dict set seen $clock $reference 1
      lassign [clock_arrival $clock $reference] early late
      puts "reference of $clock: $reference at $early to $late ps"
      puts $record [join [list $clock $reference $early $late] \t]
    }
  }
  close $record
}

# The model has no register inside a partition, so a budget that the flat session tied to one is tied to
# the partition's clock pin instead, with its delay shifted so that the port keeps the flat session's
# absolute time: late arrival for an input's max and an output's min delay, early for the others. The
# clock path down to that pin is the same at both levels, so the credit for the common clock path at an
# output is also the same, short of the branch inside the partition.
proc read_flat_constraints {partitions} {
  set sdc $::reports/flat_$::corner.sdc
  set record $::reports/flat_${::corner}_references.tsv
  foreach path [list $sdc $record] {
    if {![file readable $path]} {
      error "no record $path of the flat session"
    }
  }

  set stream [open $record]
  gets $stream
  set flat {}
  while {[gets $stream row] >= 0} {
    lassign [split $row \t] clock pin early late
    dict set flat $clock $pin [list $early $late]
  }
  close $stream

  # everything but the budgets first, so that the clock arrivals are those of the whole constraints
  set budgets {}
  set other [open $::reports/model_${::corner}_clocks.sdc w]
  foreach line [sdc_lines $sdc] {
    if {[regexp $::budget_pattern $line]} {
      lappend budgets $line
    } elseif {[string match *-reference_pin* $line]} {
      error "reference pin in a line not read as a budget: $line"
    } else {
      puts $other $line
    }
  }
  close $other
  read_sdc $::reports/model_${::corner}_clocks.sdc
  set_propagated_clock [all_clocks]

  set out [open $::reports/model_${::corner}_budgets.sdc w]
  set model {}
  foreach line $budgets {
    regexp $::budget_pattern $line -> command value options reference objects
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || [string match *-clock_fall* $options]} {
      error "budget without a rising clock edge: $line"
    }
    if {![dict exists $flat $clock $reference]} {
      error "the flat session recorded no arrival of $clock at $reference"
    }

    if {![dict exists $model $clock $reference]} {
      set pin $reference
      if {[get_pins -quiet $reference] eq ""} {
        set pins {}
        foreach partition $partitions {
          if {[string match $partition/* $reference]} {
            foreach candidate [get_pins $partition/* -filter "direction == input"] {
              if {[sta::is_clock $candidate] && ![catch {clock_arrival $clock [get_full_name $candidate]}]} {
                lappend pins [get_full_name $candidate]
              }
            }
          }
        }
        if {[llength $pins] != 1} {
          error "no single clock pin of the model stands for $reference ([llength $pins] found)"
        }
        set pin [lindex $pins 0]
      }
      dict set model $clock $reference [list $pin {*}[clock_arrival $clock $pin]]
      puts "budgets of $clock: flat reference $reference at [join [dict get $flat $clock $reference] { to }] ps,\
        here $pin at [join [lrange [dict get $model $clock $reference] 1 2] { to }] ps"
    }
    lassign [dict get $flat $clock $reference] flat_early flat_late
    lassign [dict get $model $clock $reference] pin model_early model_late

    set sides [regexp -all -inline {\-(?:max|min)\M} $options]
    set options [string trim [regsub -all {\s*-(max|min)\M} $options ""]]
    foreach side {max min} {
      if {[llength $sides] > 0 && "-$side" ni $sides} {
        continue
      }
      if {$command eq "set_input_delay"} {
        set shift [expr {$side eq "max" ? $flat_late - $model_late : $flat_early - $model_early}]
      } else {
        set shift [expr {$side eq "max" ? $model_early - $flat_early : $model_late - $flat_late}]
      }
      puts $out [format "%s %.4f %s -%s -reference_pin \[get_pins {%s}\] %s" \
        $command [expr {$value + $shift}] $options $side $pin $objects]
    }
  }
  close $out
  read_sdc $::reports/model_${::corner}_budgets.sdc
  puts "constraints of the flat session: [llength $budgets] budgets against [dict size $flat] clocks"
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
    read_flat_constraints $partitions
  } else {
    set partitions [read_flat_design]
    read_mode_constraints
    write_flat_record
  }
  source_case
  puts "$view: $env(CHECK_TOP) with [llength $partitions] partitions at $corner"
  report_checks -path_delay max -digits 1 > $reports/${view}_${corner}_setup.rpt

  # the partition's signal ports, from its cell in the model and its module when flat
  set table [open $reports/${view}_$corner.tsv w]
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
