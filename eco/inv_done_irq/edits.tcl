# edit list of the netlist comparison, by kind
proc read_edits {path} {
  set edits [dict create remove {} net {} cell {} flop {} pin {} neighbour {} reconnect {} equal {}]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    dict lappend edits [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  return $edits
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# The database keeps the brackets of a flattened register name escaped, as read from the netlist, and the
# extraction and the netlist writer pair names only in that form.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

# nets of an instance's signal pins
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# pins of a net, to tell at the end whether its wiring must change
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

proc remember {net} {
  if {![dict exists $::original_pins [$net getName]]} {
    dict set ::original_pins [$net getName] [net_pins $net]
  }
  return $net
}

# nets whose pins differ from the release's, new nets among them
proc changed_nets {nets} {
  set names {}
  foreach net $nets {
    if {![catch {$net getName} name]} {
      lappend names $name
    }
  }
  set changed {}
  foreach name [lsort -unique $names] {
    set net [[block] findNet $name]
    if {![dict exists $::original_pins $name] || [dict get $::original_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Removed cells, new cells and flops, and the changed pins. Returns the nets whose pins changed.
set original_pins [dict create]
proc apply_edits {edits} {
  set block [block]
  set touched {}
  foreach entry [dict get $edits remove] {
    set inst [find_inst [lindex $entry 0]]
    lappend touched {*}[lmap net [signal_nets $inst] { remember $net }]
    odb::dbInst_destroy $inst
  }
  foreach entry [dict get $edits net] {
    lappend touched [odb::dbNet_create $block [lindex $entry 0]]
  }
  foreach entry [concat [dict get $edits cell] [dict get $edits flop]] {
    odb::dbInst_create $block [find_master [lindex $entry 1]] [database_name [lindex $entry 0]]
  }
  foreach entry [dict get $edits pin] {
    lassign $entry name pin net_name
    set net [find_net $net_name]
    if {![string match eco_net_* $net_name]} {
      remember $net
    }
    [[find_inst $name] findITerm $pin] connect $net
    lappend touched $net
  }
  foreach entry [dict get $edits reconnect] {
    lassign $entry name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    lappend touched [remember [$iterm getNet]]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    lappend touched $net
  }

  # new flops take the clock and scan enable of a neighbour on the same clock branch
  foreach entry [dict get $edits flop] {
    set flop [find_inst [lindex $entry 0]]
    set neighbour [clock_neighbour $entry $edits]
    [$flop findITerm CLK] connect [remember [[$neighbour findITerm CLK] getNet]]
    [$flop findITerm SE] connect [remember [[$neighbour findITerm SE] getNet]]
    $flop setLocation {*}[$neighbour getLocation]
    $flop setPlacementStatus PLACED
    lappend touched [[$neighbour findITerm CLK] getNet] [[$neighbour findITerm SE] getNet]
    puts "eco: [$flop getName] clocked from [[[$neighbour findITerm CLK] getNet] getName] beside [$neighbour getName]"
  }

  # nets that lost every pin go
  set kept {}
  foreach name [lsort -unique [lmap net $touched { $net getName }]] {
    set net [[block] findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      lappend kept $net
    }
  }
  return $kept
}

# The neighbour is a flop that the new one feeds, on the ungated branch of the clock port that the new
# flop takes in the changed netlist, so the flop lands on a leaf whose arrival the tree already balanced.
proc clock_neighbour {flop_entry edits} {
  set name [lindex $flop_entry 0]
  set candidates {}
  foreach entry [dict get $edits neighbour] {
    if {[lindex $entry 0] eq $name} {
      set inst [find_inst [lindex $entry 1]]
      if {[clock_branch $inst] eq $::eco_clock} {
        lappend candidates $inst
      }
    }
  }
  if {![llength $candidates]} {
    error "eco: no neighbour of $name on the ungated $::eco_clock tree"
  }
  return [lindex $candidates 0]
}

proc added_instances {edits} {
  return [lmap entry [concat [dict get $edits cell] [dict get $edits flop]] { find_inst [lindex $entry 0] }]
}

# Each new cell starts at the mean of the drivers of its inputs and the loads of its output, and cells
# that connect only to new ones follow them, a few passes over the patch. A high-fanout input, such as the
# reset, counts by its driver alone, so it cannot pull the cell away.
proc seed_locations {added fixed} {
  set placed [dict create]
  set moving {}
  foreach inst $added {
    if {$inst in $fixed} {
      dict set placed $inst 1
    } else {
      lappend moving $inst
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $moving {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}
            || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || [$other isOutputSignal] != [$iterm isInputSignal]} {
            continue
          }
          set cell [$other getInst]
          if {$cell in $added && ![dict exists $placed $cell]} {
            continue
          }
          lappend points [cell_centre $cell]
        }
      }
      if {[llength $points]} {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
      }
    }
  }
  foreach inst $added {
    if {![dict exists $placed $inst]} {
      error "eco: [$inst getName] connects to nothing placed"
    }
  }
}

# A net of the release that the patch reads may have equals, such as the buffered copies of a reset tree.
# Each new input takes the copy whose driver is nearest, so that the patch never loads a tree's root.
proc tap_nearest_equals {added edits} {
  set equals [dict create]
  foreach entry [dict get $edits equal] {
    lassign $entry name others
    dict set equals $name [concat [list $name] [split $others " "]]
  }
  set retapped 0
  foreach inst $added {
    lassign [cell_centre $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $equals [$net getName]]} {
        continue
      }
      set best ""
      foreach name [dict get $equals [$net getName]] {
        set candidate [find_net $name]
        set driver [net_driver $candidate]
        if {$driver eq "NULL"} {
          continue
        }
        lassign [cell_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $candidate $distance]
        }
      }
      set chosen [lindex $best 0]
      if {$chosen ne "" && $chosen ne $net} {
        remember $chosen
        $iterm disconnect
        $iterm connect $chosen
        incr retapped
      }
    }
  }
  puts "eco: $retapped inputs moved to a nearer equal net"
}

# the chain successor of a flop: scan inputs, hop buffers and scan outputs on its output net
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]])
        || [string match scan_hop_* [$inst getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The new flop follows the nearest chained flop on its own leaf net, and takes over that flop's successor.
proc stitch_flop {flop} {
  set clock_net [[$flop findITerm CLK] getNet]
  lassign [cell_centre $flop] x y
  set best ""
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {$other eq $flop || ![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    if {[[$other findITerm SI] getNet] eq "NULL"} {
      continue
    }
    set output [[$other findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set successors [chain_loads $output]
    set ports {}
    foreach bterm [$output getBTerms] {
      if {[string match "$::scan_out_port*" [$bterm getName]]} {
        lappend ports $bterm
      }
    }
    if {[llength $successors] + [llength $ports] != 1} {
      continue
    }
    lassign [cell_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $other $distance $successors $ports]
    }
  }
  if {$best eq ""} {
    error "eco: no chained flop on [$clock_net getName] for [$flop getName]"
  }
  lassign $best previous distance successors ports
  set previous_net [[$previous findITerm QN] getNet]
  set flop_net [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $previous_net
  foreach iterm $successors {
    $iterm disconnect
    $iterm connect $flop_net
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $flop_net
  }
  puts "eco: [$flop getName] stitched after [$previous getName] ([format %.1f [microns $distance]] um)"
  return [list $previous_net $flop_net]
}

# slack at the inputs of the new cells and at the pins they now drive
proc report_touched_endpoints {added path} {
  set pins {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] ni $added && [$load isInputSignal]} {
            lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
    }
  }
  set file [open $path w]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set worst ""
      set where ""
      foreach name [lsort -unique $pins] {
        set pin [get_pins $name]
        set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner]
        if {![llength $ends]} {
          continue
        }
        set slack [get_property [lindex $ends 0] slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where $name
        }
      }
      puts $file [format "%-5s %-5s worst %8s ps through %s" $corner [dict get {max setup min hold} $delay] $worst $where]
    }
  }
  close $file
  puts [string trim [exec cat $path]]
}

proc write_touched_nets {nets path} {
  set file [open $path w]
  foreach net $nets {
    if {![catch {$net getName} name]} {
      puts $file $name
    }
  }
  close $file
}
