source [file dirname [info script]]/result.tcl
source [file dirname [info script]]/flat_design.tcl

set key $env(CHECK_KEY)
set corner $env(CHECK_CORNER)
set view $env(CHECK_VIEW)
set top $env(CHECK_TOP)
set reports $env(CHECK_REPORTS)

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format "%.2f" $value]
}

proc signal_ports {} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $::env(CHECK_SKIP_PORTS)} {
      lappend ports $port
    }
  }
  return $ports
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

# early and late arrival of the rising edge of a clock at a register's clock pin
proc clock_arrival {clock name} {
  with_output_to_variable text { report_arrival -digits 4 [get_pins $name] }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $name"
  }
  return [list $early $late]
}

# The harness has no registers, so each budget that the constraints tie to a register's clock pin is
# written against the ideal edge instead, shifted by that pin's arrival in the flat design: late for an
# input's max and an output's min delay, early for the others. Lines that name cells or pins inside the
# top cannot apply to the harness and are left out.
proc write_harness_sdc {lines path} {
  set out [open $path w]
  set arrivals {}
  set dropped 0
  set shifted 0
  foreach line $lines {
    if {[string match current_design* $line]} {
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
          $line -> command value options reference objects]} {
      if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || [string match *-clock_fall* $options]} {
        error "budget without a rising clock edge: $line"
      }
      if {![dict exists $arrivals $clock $reference]} {
        dict set arrivals $clock $reference [clock_arrival $clock $reference]
        puts "reference of $clock: $reference at [join [dict get $arrivals $clock $reference] { to }] ps"
      }
      lassign [dict get $arrivals $clock $reference] early late
      set sides [regexp -all -inline {\-(?:max|min)\M} $options]
      set options [string trim [regsub -all {\s*-(max|min)\M} $options ""]]
      foreach side {max min} {
        if {[llength $sides] > 0 && "-$side" ni $sides} {
          continue
        }
        if {$command eq "set_input_delay"} {
          set shift [expr {$side eq "max" ? $late : $early}]
        } else {
          set shift [expr {$side eq "max" ? -$early : -$late}]
        }
        puts $out [format "%s %.4f %s -%s %s" $command [expr {$value + $shift}] $options $side $objects]
      }
      incr shifted
      continue
    }
    if {[regexp {get_(cells|pins|nets|lib_cells) } $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $out
  puts "harness constraints: $shifted budgets moved to the ideal edge, $dropped lines on inner objects left out"
  return $shifted
}

# Ports under a set_max_delay -ignore_clock_latency bound are marked, because a view's check at such a port
# still holds the latency of the clock inside the view.
proc latency_free_ports {lines} {
  set ports {}
  foreach line $lines {
    if {[string match "set_max_delay*-ignore_clock_latency*" $line]} {
      foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
        lappend ports $name
      }
    }
  }
  return $ports
}

# one instance of the view's cell, every pin on a port of the same name
proc write_harness_netlist {cell path} {
  set buses [dict create]
  foreach pin [get_lib_pins $cell/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict set buses $name [list {} {} $direction]
    } elseif {[dict exists $buses $base]} {
      lassign [dict get $buses $base] low high
      dict set buses $base [list [expr {min($low, $index)}] [expr {max($high, $index)}] $direction]
    } else {
      dict set buses $base [list $index $index $direction]
    }
  }
  set stream [open $path w]
  puts $stream "module ${cell}_harness ([join [dict keys $buses] {, }]);"
  dict for {base range} $buses {
    lassign $range low high direction
    puts $stream "  $direction [expr {$low eq "" ? "" : "\[$high:$low\] "}]$base;"
  }
  puts $stream "  $cell u_$cell ([join [lmap base [dict keys $buses] { string cat .$base ( $base ) }] {, }]);"
  puts $stream "endmodule"
  close $stream
}

proc port_values {} {
  set values {}
  foreach port [signal_ports] {
    foreach property {slack_max slack_min required_max required_min} {
      dict set values $property [get_full_name $port] [slack_text [get_property $port $property]]
    }
  }
  return $values
}

proc write_ports {path columns} {
  set table [open $path w]
  puts $table [join [concat port direction [dict keys $columns]] \t]
  foreach port [signal_ports] {
    set name [get_full_name $port]
    puts $table [join [concat [list $name [get_property $port direction]] \
      [lmap column [dict keys $columns] { dict get $columns $column $name }]] \t]
  }
  close $table
}

run_check $key {
  if {$view eq "flat"} {
    set partitions [read_flat_design]
    read_mode_constraints
    source_case
    puts "flat: $top with [llength $partitions] partitions at $corner"

    # budgets as the constraints resolved them on this layout
    write_sdc -digits 4 $reports/flat_$corner.sdc
    set lines [sdc_lines $reports/flat_$corner.sdc]
    set shifted [write_harness_sdc $lines $reports/harness_$corner.sdc]
    result [expr {$shifted > 0}] $key flat/$corner/budgets "$shifted port budgets resolved against the clock tree"
    set bound [latency_free_ports $lines]

    # The view cannot know which register an output budget refers to, so the credit for the clock path
    # that the launching register shares with it is taken out before outputs are compared.
    set signoff [port_values]
    set sta_crpr_enabled 0
    set plain [port_values]
    write_ports $reports/flat_$corner.tsv [dict create \
      setup_ps [dict get $plain slack_max] hold_ps [dict get $plain slack_min] \
      setup_signoff_ps [dict get $signoff slack_max] hold_signoff_ps [dict get $signoff slack_min] \
      required_max_ps [dict get $plain required_max] required_min_ps [dict get $plain required_min] \
      bound [dict map {port slack} [dict get $plain slack_max] { expr {$port in $bound} }]]
    result [expr {[llength [signal_ports]] > 0}] $key flat/$corner/ports "[llength [signal_ports]] ports timed"
  } else {
    set liberty $env(CHECK_TOP_LIBERTY)
    if {![file readable $liberty]} {
      error "no view $liberty"
    }
    foreach lib $env(CHECK_LIBERTY_$corner) {
      read_liberty $lib
    }
    read_liberty $liberty
    if {[get_lib_cells -quiet */$top] eq ""} {
      error "$liberty has no cell $top"
    }
    write_harness_netlist $top $reports/harness_$corner.v
    read_verilog $reports/harness_$corner.v
    link_design ${top}_harness

    # The view's clock-to-output arcs are written without the derates, and its setup and hold arcs with
    # them, so the harness keeps the derates of the constraints, which scale only the former.
    read_sdc $reports/harness_$corner.sdc
    source_case
    puts "model: [file tail $liberty] in ${top}_harness at $corner"
    report_checks -path_delay min_max -digits 1 > $reports/model_$corner.rpt

    set values [port_values]
    write_ports $reports/model_$corner.tsv [dict create \
      setup_ps [dict get $values slack_max] hold_ps [dict get $values slack_min] \
      required_max_ps [dict get $values required_max] required_min_ps [dict get $values required_min]]
    result [expr {[llength [signal_ports]] > 0}] $key model/$corner/ports "[llength [signal_ports]] ports timed"
  }
}
