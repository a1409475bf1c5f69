# corners with the partition's own view of each
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(FLOW_LIBERTY) [partition_view slow]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FLOW_LIBERTY_FAST) $::build/partition/${::partition}_fast.lib] {
    read_liberty -corner fast $lib
  }
}

# In a session with both corners the layout tool lists every input port that drives nothing as an
# unconstrained endpoint (the unused address and data bits of the top), which a session with one corner
# does not. Those are taken off the stage's check, and any other fault stops the stage.
proc report_top_stage {name} {
  if {![catch {report_stage $name} message]} {
    return
  }
  set file [open $::build/reports/$name.check_setup.rpt]
  set lines [split [string trim [read $file]] \n]
  close $file
  set faults {}
  set unloaded 0
  foreach line $lines {
    set port [string trim $line]
    set bterm [[block] findBTerm $port]
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
      continue
    } elseif {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      incr unloaded
    } else {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error $message
  }
  puts "$name: $unloaded input ports that drive nothing left out of check_setup"
}

proc partitions {} {
  return [lmap name [dict keys $::partition_origins] { [block] findInst $name }]
}

proc partition_clock_nets {} {
  set nets {}
  foreach inst [partitions] {
    lappend nets [[$inst findITerm $::partition_clock_pin] getNet]
  }
  return [lsort -unique $nets]
}

# The nets into the partitions' clock pins end the top's trunk but reach a block pin, which the trunk
# rule counts as a leaf. They get the trunk's spacing rule here, and its layers from the router's hook.
proc partition_clock_rule {} {
  set names {}
  foreach net [partition_clock_nets] {
    assign_ndr -ndr $::clock_ndr -net [$net getName]
    lappend names [$net getName]
  }
  set ::partition_clock_net_names $names
  run_hook partition_clock
  puts "partition clock nets: $names"
}

# Long nets of the registers' tree in the north band run beside the long buses on M6 and M7, and routed they
# read up to 0.23 fF/um against the 0.15 that the tree builder priced. Branches that cross the band then came
# up to 50 ps late and the skew over both levels reached 113 ps. The partitions' trunk had the same fault: its
# east branch came 11 ps after the west one. Inner nets of both trees longer than clock_spaced_length get the
# trunk's spacing rule.
proc space_long_tree_nets {} {
  set names {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver 0
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver 1
      } elseif {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 0
      }
    }
    set box [$net getTermBBox]
    if {!$driver || !$inner || [microns [expr {[$box dx] + [$box dy]}]] < $::clock_spaced_length} {
      continue
    }
    assign_ndr -ndr $::clock_ndr -net [$net getName]
    lappend names [$net getName]
  }
  puts "spaced [llength $names] long inner clock nets"
}

# clock arrival over both levels
# The partitions' own insertion comes from their timing views (min and max clock tree path), so every
# register and macro clock pin of the die counts once.
proc report_levels {name} {
  set reports $::build/reports
  file mkdir $reports
  set file [open $reports/$name.levels.rpt w]
  foreach corner {slow fast} {
    puts $file "corner $corner"
    with_output_to_variable latency { report_clock_latency -include_internal_latency -clock gpu_clk -corner $corner -digits 1 }
    puts $file $latency
  }
  foreach inst [partitions] {
    set pin [get_pins [$inst getName]/$::partition_clock_pin]
    puts $file [format "%s/%s arrival: early %.1f ps (fast), late %.1f ps (slow)" [$inst getName] $::partition_clock_pin \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $file
}
