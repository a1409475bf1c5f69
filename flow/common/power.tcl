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

# groups of minimum-width straps on the free tracks of a horizontal layer
# pdngen builds no via between a minimum-width M6 wire and an M5 strap here, so the group wires, their
# vias and the pins are drawn from the database's own objects.
proc add_strap_groups {layer_name below_name via_name nets group_pitch every phase shift} {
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
    dict set pins $name [supply_bterm $net]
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
    set vias {}
    foreach name $nets position $group {
      set crossings {}
      foreach strap [dict get $straps $name] {
        lassign $strap x strap_low strap_high
        if {$position ne "" && $strap_low <= $position - $half && $strap_high >= $position + $half} {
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
      odb::dbSBox_create [dict get $wires $name] $layer $left $low $right $high STRIPE
      set pin [odb::dbBPin_create [dict get $pins $name]]
      odb::dbBox_create $pin $layer $left $low $right $high
      $pin setPlacementStatus FIRM
      foreach x $crossings {
        odb::dbSBox_create [dict get $wires $name] $via $x $position STRIPE
      }
      incr count
    }
  }
  puts "added $count $layer_name group wires"
}
