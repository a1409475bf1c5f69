# long buses of the strip
# A bus bit is the tree of nets from a driver through the repeaters that placement gave it to its loads.
# Trees of no more than long_bus_loads loads that span more than a length of long_bus_layers are kept to
# that layer range: off M2 and M3, whose resistance doubles the delay of a repeated wire, and on M6 and M7
# for the responses and translation results that cross the strip. Nets shorter than long_bus_segment
# stay free, so that a repeater beside its load needs no via stack.

proc is_repeater {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# nets of one repeater tree and the places of its ends
proc repeater_tree {root} {
  set queue [list $root]
  set nets {}
  set ends {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && $net ne $root} {
        continue
      } elseif {![$iterm isOutputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend ends [pin_centre $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list $nets $ends]
}

proc long_bus_nets {} {
  set found {}
  set trees {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_repeater $driver]} {
      continue
    }
    lassign [repeater_tree $net] nets ends
    if {[llength $ends] < 2 || [llength $ends] > $::long_bus_loads + 1} {
      continue
    }
    set xs [lmap end $ends { lindex $end 0 }]
    set ys [lmap end $ends { lindex $end 1 }]
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set layers ""
    foreach {length range} $::long_bus_layers {
      if {$span >= $length} {
        set layers $range
      }
    }
    if {$layers eq ""} {
      continue
    }
    dict incr trees $layers
    foreach member $nets {
      if {[net_span $member] >= $::long_bus_segment} {
        dict lappend found $layers [$member getName]
      }
    }
  }
  dict for {layers names} $found {
    puts "long buses on $layers: [llength $names] nets in [dict get $trees $layers] trees"
  }
  return $found
}

# the layer ranges go on with the tool's own command, from the router's hook
proc keep_buses_up {} {
  set ::long_bus_nets [long_bus_nets]
  run_hook buses
}
