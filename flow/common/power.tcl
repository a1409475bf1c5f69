# supply pins of the level
proc supply_bterm {net} {
  set bterm [[block] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  return $bterm
}

# straps of one net below the given layer, as {x_centre y_low y_high} in database units
proc vertical_straps {net layer_name} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

# x ranges of the core that a horizontal wire from y_low to y_high may take without running into a block
# that obstructs its layer
proc free_spans {layer y_low y_high left right clearance} {
  set spans [list [list $left $right]]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set obstructs 0
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        set obstructs 1
      }
    }
    set box [$inst getBBox]
    if {!$obstructs || [$box yMin] - $clearance >= $y_high || [$box yMax] + $clearance <= $y_low} {
      continue
    }
    set low [expr {[$box xMin] - $clearance}]
    set high [expr {[$box xMax] + $clearance}]
    set cut {}
    foreach span $spans {
      lassign $span from to
      if {$high <= $from || $low >= $to} {
        lappend cut $span
        continue
      }
      if {$low > $from} {
        lappend cut [list $from $low]
      }
      if {$high < $to} {
        lappend cut [list $high $to]
      }
    }
    set spans $cut
  }
  return $spans
}

# groups of minimum-width straps on the free tracks of a horizontal layer
# pdngen builds no via between a minimum-width M6 wire and an M5 strap here, so the group wires, their
# vias and the pins are drawn from the database's own objects. A level that holds hardened blocks gives
# a clearance, and its wires then stop short of every block; such wires are not the level's pins.
proc add_strap_groups {layer_name below_name via_name nets group_pitch every phase shift {block_clearance -1}} {
  set block [block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set via [[ord::get_db_tech] findVia $via_name]
  set half [expr {[$layer getWidth] / 2}]
  set positions [[$block findTrackGrid $layer] getGridY]
  lassign [lmap value [core_box] { dbu $value }] left bottom right top
  set track_pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set group_step [expr {round([dbu $group_pitch] / $track_pitch)}]
  if {$group_step % $every} {
    error "the group pitch must be a whole number of reserved-track periods"
  }

  set wires {}
  foreach name $nets {
    set net [$block findNet $name]
    dict set wires $name [odb::dbSWire_create $net ROUTED]
    dict set straps $name [vertical_straps $net $below_name]
    if {$block_clearance < 0} {
      dict set pins $name [supply_bterm $net]
    }
  }

  set groups {}
  set index 0
  set start -1
  foreach position $positions {
    if {$start < 0 && ($index + $shift) % $every == ($phase + 1) % $every && $position - $half > $bottom} {
      set start $index
    }
    if {$start >= 0 && ($index - $start) % $group_step == 0} {
      lappend groups [lrange $positions $index [expr {$index + [llength $nets] - 1}]]
    }
    incr index
  }

  # a group is drawn only where every wire of it meets a strap of its net
  set count 0
  foreach group $groups {
    if {$block_clearance < 0} {
      set spans [list [list $left $right]]
    } else {
      set wires_y [lsearch -all -inline -not -exact $group {}]
      set spans [free_spans $layer [expr {[lindex $wires_y 0] - $half}] [expr {[lindex $wires_y end] + $half}] \
        $left $right [dbu $block_clearance]]
    }
    foreach span $spans {
      lassign $span span_left span_right
      set vias {}
      foreach name $nets position $group {
        set crossings {}
        foreach strap [dict get $straps $name] {
          lassign $strap x strap_low strap_high
          if {$position ne "" && $strap_low <= $position - $half && $strap_high >= $position + $half
              && $x > $span_left && $x < $span_right} {
            lappend crossings $x
          }
        }
        lappend vias $crossings
      }
      if {{} in $vias} {
        continue
      }
      foreach name $nets position $group crossings $vias {
        set low [expr {$position - $half}]
        set high [expr {$position + $half}]
        odb::dbSBox_create [dict get $wires $name] $layer $span_left $low $span_right $high STRIPE
        if {$block_clearance < 0} {
          set pin [odb::dbBPin_create [dict get $pins $name]]
          odb::dbBox_create $pin $layer $span_left $low $span_right $high
          $pin setPlacementStatus FIRM
        }
        foreach x $crossings {
          odb::dbSBox_create [dict get $wires $name] $via $x $position STRIPE
        }
        incr count
      }
    }
  }
  puts "added $count $layer_name group wires"
}
