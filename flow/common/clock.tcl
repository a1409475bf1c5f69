# macro clock pins
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. Their
# clock pins are taken off before the tree is built and hung on the register tree after.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $::macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "detached [llength $detached] macro clock pins"
  return $detached
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc load_iterms {net} {
  return [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { continue } else { set iterm } }]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# nets of the tree reached from the root through buffers alone, so never behind a clock gate
proc ungated_clock_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [set next [output_net $inst]] ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [load_iterms $net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ni $::clock_tree_buffers
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc in_rows {x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Each macro gets a strong buffer of its own near its clock pin, fed from the net clock_macro_feed_levels
# above the nearest ungated leaf buffer's output, so that it is clocked with the registers around it despite
# its own buffer. Hung on a leaf net itself, the macro's pin and wire slowed that leaf and every register on
# it by up to 80 ps.
proc hang_macro_clocks {detached} {
  set block [block]
  set leaves {}
  foreach name [lsort -unique [lmap entry $detached { lindex $entry 1 }]] {
    foreach net [ungated_clock_nets [$block findNet $name]] {
      if {[drives_registers $net]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend leaves [list [$iterm getInst] {*}[cell_centre [$iterm getInst]]]
          }
        }
      }
    }
  }
  if {![llength $leaves]} {
    error "no leaf buffer of the register tree for the macro clock pins"
  }

  foreach entry $detached {
    set inst [$block findInst [lindex $entry 0]]
    set iterm [$inst findITerm $::macro_clock_pin]
    lassign [pin_location $iterm] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf buffer leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $buffer
      }
    }

    set name [string map {. _} [$inst getName]]_clock
    set feed [input_net $nearest]
    for {set level 1} {$level < $::clock_macro_feed_levels} {incr level} {
      set above [net_driver $feed]
      if {$above eq "NULL" || ![is_buffer $above] || [input_net $above] eq "NULL"} {
        break
      }
      set feed [input_net $above]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_macro_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # The tag macros face a channel without rows, and legalizing from there put both buffers of a pair in
    # the top row beyond the macros, where the rails drop most. Those go below their macro instead.
    # A pin on a side edge puts the buffer half a micron into the rows beyond the halo. Placed on the halo's
    # edge itself, it missed the rows and went below a data macro, 84 um from its pin (40 ps of wire).
    set box [$inst getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
    set place_x [expr {$x + $side * [dbu [expr {$::row_halo_x + 0.5}]]}]
    if {![in_rows $place_x $y]} {
      set place_x $x
      set y [expr {[$box yMin] - [dbu [expr {$::row_halo_y + $::row_height}]]}]
    }
    $buffer setLocation $place_x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s %s on %s, beside %s, fed from %s" [$inst getName] $::macro_clock_pin $name [$nearest getName] \
      [$feed getName]]
  }
}

# trunk nets: clock nets that reach no register or macro clock pin
proc clock_trunk_nets {} {
  set trunk {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![is_buffer $inst]
          && ![string match ICG* [[$inst getMaster] getName]])} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

# double spacing on the trunk
# M5 and M6 allow no width between the least and five times it (0.12 and 0.16 um), so a rule of double width
# is written back at the least width, and its spacing with it. The rule keeps the width and doubles the spacing.
proc clock_trunk_rule {} {
  create_ndr -name $::clock_ndr -spacing *2
  set trunk [clock_trunk_nets]
  foreach net $trunk {
    assign_ndr -ndr $::clock_ndr -net [$net getName]
  }
  puts "clock trunk rule on [llength $trunk] nets"
}

# early clocks for output registers
# An output path is timed from its register's late arrival to the reference register's early one, so the
# derates alone cost it about 25 ps of a budget that counts from the mean arrival. The output registers of
# a leaf that miss by less than clock_advance_below get a buffer of their own, fed after the tree's buffer
# at clock_advance_depth below the root. Fed from the net just above the leaf, the buffer slowed that net's
# driver by as much as it gained. Registers behind a clock gate stay where they are.
proc advance_output_registers {} {
  set block [block]
  set groups {}
  foreach port [get_ports -filter "direction == output"] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack == "INF" || $slack >= $::clock_advance_below} {
      continue
    }
    foreach start [get_fanin -to $port -startpoints_only] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
      if {$inst eq "NULL" || [set clock [$inst findITerm CLK]] eq "NULL"} {
        continue
      }
      set driver [net_driver [$clock getNet]]
      if {$driver ne "NULL" && [[$driver getMaster] getName] in $::clock_tree_buffers} {
        dict set groups [$driver getName] [$inst getName] $clock
      }
    }
  }

  set count 0
  dict for {driver_name registers} $groups {
    set chain [list [input_net [$block findInst $driver_name]]]
    while {[set above [net_driver [lindex $chain end]]] ne "NULL" && [[$above getMaster] getName] in $::clock_tree_buffers} {
      lappend chain [input_net $above]
    }
    if {![llength [[lindex $chain end] getBTerms]]} {
      continue
    }
    set source [lindex $chain [expr {max(0, [llength $chain] - 1 - $::clock_advance_depth)}]]
    set name ${driver_name}_early
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_advance_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    dict for {register clock} $registers {
      $clock disconnect
      $clock connect $net
      lassign [cell_centre [$clock getInst]] x y
      lappend xs $x
      lappend ys $y
      incr count
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
  }
  puts "advanced the clock of $count output registers under [dict size $groups] buffers"
}
