# clock nets from each clock port through buffers and inverters that reach no register, macro or clock gate,
# with the nets into the partitions' clock pins, as the DFM rule on trunk layers counts them
proc port_trunk_nets {} {
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[[block] findBTerm [get_full_name $source]] getNet]
    }
  }
  set trunk {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[info exists ::partition] && $master eq $::partition} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend next $output
        }
      } else {
        incr sinks
      }
    }
    if {$sinks == 0} {
      lappend trunk $net
      lappend queue {*}$next
    }
  }
  return $trunk
}

# trunk guides on the trunk layers
# The layer ranges bind global routing loosely, and where the trunk layers are crowded (at the top, above
# the partitions' clock pins in the north band) it led trunk nets over the lower layers, which the router
# then followed. Such a net keeps the way of its global route, lifted onto the trunk layers, and a stack
# of every layer in the gcell of each of its pins.
proc add_guide {net layer box} {
  set rect [odb::Rect]
  $rect init {*}$box
  odb::dbGuide_create $net $layer NULL $rect 0
}

proc lift_trunk_guides {} {
  set tech [ord::get_db_tech]
  lassign [lmap name [split $::clock_trunk_layers -] { [$tech findLayer $name] getRoutingLevel }] bottom top
  set upper {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
      lappend upper $layer
    }
  }
  set lifted 0
  foreach net [port_trunk_nets] {
    set guides [$net getGuides]
    if {![llength $guides]} {
      continue
    }
    set size [tcl::mathfunc::min {*}[lmap guide $guides { set box [$guide getBox]; expr {min([$box getDX], [$box getDY])} }]]
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$shape getTechLayer] getRoutingLevel]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[$box getTechLayer] getRoutingLevel]]
        }
      }
    }
    set low {}
    foreach guide $guides {
      if {[$guide getLayer] ni $upper} {
        lappend low $guide
      }
    }
    set away 0
    foreach guide $low {
      set box [$guide getBox]
      set near 0
      foreach pin $pins {
        lassign $pin x y
        if {[$box getDX] == $size && [$box getDY] == $size && [$box xMin] <= $x && [$box xMax] >= $x
            && [$box yMin] <= $y && [$box yMax] >= $y} {
          set near 1
        }
      }
      if {!$near} {
        set away 1
      }
    }
    if {!$away} {
      continue
    }

    set boxes [lmap guide $guides { set box [$guide getBox]; list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    foreach item $boxes {
      set box [lrange $item 1 end]
      if {[lindex $item 0] in $upper} {
        add_guide $net [lindex $item 0] $box
      } else {
        foreach layer $upper {
          add_guide $net $layer $box
        }
      }
    }
    foreach pin $pins {
      lassign $pin x y level
      set x0 [expr {$x / $size * $size}]
      set y0 [expr {$y / $size * $size}]
      foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $level && [$layer getRoutingLevel] <= $top} {
          add_guide $net $layer [list $x0 $y0 [expr {$x0 + $size}] [expr {$y0 + $size}]]
        }
      }
    }
    incr lifted
  }
  puts "lifted the guides of $lifted trunk nets onto $::clock_trunk_layers"
}

# the free place nearest a driver's output pin for a buffer whose input pin lies offset from its origin
# Each triple of spans gives the least and most distance of the input from the driver's output and the reach
# of the search; the first triple that finds a place wins. Places lie in the driver's row or the two rows either
# side, with a site kept free beside every cell but the driver. Returns {distance x y orient}, or "".
proc free_place_near {inst source driver_x source_y offset rows spans} {
  set row_step [dbu $::row_height]
  set site [dbu $::site_width]
  set width [[$inst getMaster] getWidth]
  set widest [tcl::mathfunc::max {*}[lmap {low high span} $spans { set span }]]
  set around {}
  foreach other [[block] getInsts] {
    set box [$other getBBox]
    if {$other eq $inst || [$box xMax] < $driver_x - $widest - $width || [$box xMin] > $driver_x + $widest + $width
        || [$box yMax] < $source_y - 3 * $row_step || [$box yMin] > $source_y + 4 * $row_step} {
      continue
    }
    set gap [expr {$other eq $source ? 0 : $site}]
    lappend around [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
  }

  set best ""
  foreach {low high span} $spans {
    if {$best ne ""} {
      break
    }
    foreach step {0 1 -1 2 -2} {
      set place_y [expr {$source_y + $step * $row_step}]
      set orient ""
      foreach row $rows {
        lassign $row row_y row_left row_right row_orient
        if {$row_y == $place_y} {
          set orient $row_orient
        }
      }
      if {$orient eq ""} {
        continue
      }
      for {set place_x [expr {($driver_x - $span - $offset) / $site * $site}]} \
          {$place_x + $offset <= $driver_x + $span} {incr place_x $site} {
        set distance [expr {abs($place_x + $offset - $driver_x) + abs($place_y - $source_y)}]
        if {$distance < $low || $distance > $high || ($best ne "" && $distance >= [lindex $best 0])} {
          continue
        }
        set inside 0
        foreach row $rows {
          lassign $row row_y row_left row_right
          if {$row_y == $place_y && $row_left <= $place_x && $row_right >= $place_x + $width} {
            set inside 1
          }
        }
        set free $inside
        foreach box $around {
          lassign $box x0 y0 x1 y1
          if {$x0 < $place_x + $width && $x1 > $place_x && $y0 < $place_y + $row_step && $y1 > $place_y} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $distance $place_x $place_y $orient]
        }
      }
    }
  }
  return $best
}

proc placement_rows {} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# buffers of a trunk net close to their driver
# The router joins two pins a few microns apart on M2 or M3 whatever the guides say, and a trunk net may
# leave its layers only within 1 um of a pin. A buffer whose input lies between clock_join_near and
# clock_join_far from its driver's output is therefore moved to the free place nearest that output, within
# clock_join_near of it, in the driver's row or the two rows either side. A buffer that finds no such place
# is moved to the nearest free place beyond clock_join_far instead, from where its net rises to the trunk
# layers, and one that finds neither stays where it is.
proc join_trunk_buffers {} {
  set near [dbu $::clock_join_near]
  set far [dbu $::clock_join_far]
  set reach [dbu $::clock_join_reach]
  set row_step [dbu $::row_height]
  set rows [placement_rows]
  set moved 0
  set away 0
  set left 0
  foreach net [port_trunk_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set source [$driver getInst]
    lassign [pin_location $driver] driver_x driver_y
    set source_y [lindex [$source getLocation] 1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [pin_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $near || abs($x - $driver_x) + abs($y - $driver_y) >= $far} {
        continue
      }

      lassign [$inst getLocation] inst_x inst_y
      set offset [expr {$x - $inst_x}]
      set best [free_place_near $inst $source $driver_x $source_y $offset $rows \
        [list 0 [expr {$near + 2 * $row_step}] $near $far [expr {$far + $reach}] [expr {$far + $reach}]]]
      if {$best eq ""} {
        incr left
        continue
      }
      lassign $best distance place_x place_y orient
      $inst setOrient $orient
      $inst setLocation $place_x $place_y
      if {$distance >= $far} {
        incr away
      } else {
        incr moved
      }
    }
  }
  puts "moved $moved trunk buffers beside their drivers and $away beyond clock_join_far, $left found no place"
}

# routing levels of the trunk layers
proc trunk_levels {} {
  set tech [ord::get_db_tech]
  return [lmap name [split $::clock_trunk_layers -] { [$tech findLayer $name] getRoutingLevel }]
}

# trunk nets with wire off the trunk layers beyond clock_pin_access of every pin of their own
proc off_layer_trunk_nets {} {
  lassign [trunk_levels] bottom top
  set window [dbu $::clock_pin_access]
  set off {}
  foreach net [port_trunk_nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set access {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend access [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
        [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend access [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
        [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    set length 0
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level >= $bottom && $level <= $top} {
        continue
      }
      set near 0
      foreach area $access {
        lassign $area x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
    if {$length} {
      lappend off [list $net $length]
    }
  }
  return $off
}

# scripted repair of trunk wires on the routed level
# The router joins two trunk pins a few micrometres apart on M4 and M5 where the global route leaves both
# pins in neighbouring gcells, since the guides of a pin's gcell span every layer. Each buffer that such a
# net drives between clock_join_near and clock_join_far from its driver is moved to the free place nearest
# that driver, within clock_join_near of it, so that the whole connection lies inside the pin-access window;
# where there is none, to the nearest free place beyond clock_join_far, from where the net rises to the
# trunk layers. Buffers further away stay: they are the tree's branches, and moving them to their driver
# unbalances the tree. Only the nets on the pins of moved buffers are routed again, on lifted guides, since
# the incremental global route writes every net's guides afresh; the other nets keep their wires.
# A trunk net can also leave its layers far from any pin, to change track. Its double spacing leaves it two
# of each five tracks of M6 between the reserved ones, the two side by side, and a move from one to the
# other on the trunk layers needs two cuts closer than their spacing allows, so the router takes it down to
# M4 and M5 where a neighbour blocks its track. A net still off its layers after the moves loses its double
# spacing and is routed again alone, with every other wire kept. One still off after that stops the stage.
proc repair_trunk_wires {route_args} {
  set off [off_layer_trunk_nets]
  puts "trunk repair: [llength $off] trunk nets off $::clock_trunk_layers after routing\
    [join [lmap item $off { format "%s (%.3f um)" [[lindex $item 0] getName] [microns [lindex $item 1]] }] {, }]"
  if {![llength $off]} {
    return
  }
  set near [dbu $::clock_join_near]
  set far [dbu $::clock_join_far]
  set reach [dbu $::clock_join_reach]
  set row_step [dbu $::row_height]
  set rows [placement_rows]
  set moves {}
  foreach item $off {
    set net [lindex $item 0]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    lassign [pin_location $driver] driver_x driver_y
    set source_y [lindex [$source getLocation] 1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [pin_location $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $near || $distance > $far} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set best [free_place_near $inst $source $driver_x $source_y [expr {$x - $inst_x}] $rows \
        [list 0 [expr {$near + 2 * $row_step}] $near $far [expr {$far + $reach}] [expr {$far + $reach}]]]
      if {$best eq ""} {
        puts "trunk repair: no free place beside [$source getName] or beyond clock_join_far for [$inst getName]"
        continue
      }
      lappend moves [list $inst {*}$best]
    }
  }

  if {[llength $moves]} {
    global_route -start_incremental
    set touched {}
    set beside 0
    set beyond 0
    foreach move $moves {
      lassign $move inst distance place_x place_y orient
      $inst setOrient $orient
      $inst setLocation $place_x $place_y
      if {$distance >= $far} {
        incr beyond
      } else {
        incr beside
      }
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && ([$pin isInputSignal] || [$pin isOutputSignal])} {
          lappend touched [$pin getNet]
        }
      }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    lift_trunk_guides
    detailed_route {*}$route_args
    set off [off_layer_trunk_nets]
    puts "trunk repair: moved $beside buffers beside their drivers and $beyond beyond clock_join_far, routed\
      [llength $touched] nets again; [llength $off] trunk nets off $::clock_trunk_layers remain"
  } else {
    puts "trunk repair: no buffer to move"
  }

  if {[llength $off]} {
    foreach item $off {
      set net [lindex $item 0]
      $net setNonDefaultRule NULL
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$route_args
    puts "trunk repair: routed [join [lmap item $off { [lindex $item 0] getName }] {, }] again without double spacing"
    set off [off_layer_trunk_nets]
  }
  if {[llength $off]} {
    write_db $::build/7_route.trunk_off.odb
    error "trunk repair: [llength $off] trunk nets stay off $::clock_trunk_layers\
      [join [lmap item $off { format "%s (%.3f um)" [[lindex $item 0] getName] [microns [lindex $item 1]] }] {, }]\
      (routed database in 7_route.trunk_off.odb)"
  }
  puts "trunk repair: every trunk net on $::clock_trunk_layers"
}
