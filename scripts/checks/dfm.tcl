source [file dirname [info script]]/result.tcl

set key $env(CHECK_KEY)
set level $env(CHECK_LEVEL)
set out $env(CHECK_OUT)

proc um {value} {
  return [format "%.3f" [expr {double($value) / $::unit}]]
}

proc record {rule where text} {
  puts $::violations [join [list $rule $::level $where $text] \t]
  dict incr ::counts $rule
}

# die coordinates of a point of this level under one placement
proc to_die {placement x y} {
  lassign $placement name origin_x origin_y orient width height
  switch $orient {
    R0 { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
    MX { return [list [expr {$origin_x + $x}] [expr {$origin_y + $height - $y}]] }
    MY { return [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $y}]] }
    R180 { return [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $height - $y}]] }
    default { error "placement $name is turned $orient, which the check does not map" }
  }
}

# indices of the reserved tracks that a span of die coordinates covers
proc reserved_hits {grid low high} {
  lassign $grid direction origin pitch count every half
  set first [expr {int(ceil(double($low - $half - $origin) / ($pitch * $every)))}]
  set hits {}
  for {set m $first} {$origin + $m * $pitch * $every - $half < $high} {incr m} {
    set position [expr {$origin + $m * $pitch * $every}]
    if {$m >= 0 && $m * $every < $count && $position + $half > $low && $position - $half < $high} {
      lappend hits [expr {$m * $every}]
    }
  }
  return $hits
}

proc check_shape {layer box what} {
  if {![dict exists $::grids $layer]} {
    return
  }
  set grid [dict get $::grids $layer]
  foreach placement $::placements {
    lassign $box box_x0 box_y0 box_x1 box_y1
    lassign [to_die $placement $box_x0 $box_y0] x0 y0
    lassign [to_die $placement $box_x1 $box_y1] x1 y1
    if {[lindex $grid 0] eq "HORIZONTAL"} {
      set hits [reserved_hits $grid [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } else {
      set hits [reserved_hits $grid [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    }
    foreach track $hits {
      record reserved_tracks [lindex $placement 0] \
        "$what on $layer track $track at ([um [expr {min($x0, $x1)}]], [um [expr {min($y0, $y1)}]]) to ([um [expr {max($x0, $x1)}]], [um [expr {max($y0, $y1)}]])"
    }
  }
}

# every shape that a via puts on its metal layers
proc via_boxes {via origin_x origin_y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
      [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]]
  }
  return $boxes
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bounds [$via getBBox]
      set origin_x [expr {[$box xMin] - [$bounds xMin]}]
      set origin_y [expr {[$box yMin] - [$bounds yMin]}]
      foreach item [via_boxes $via $origin_x $origin_y] {
        lappend shapes [list {*}$item via]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] wire]
    }
  }
  return $shapes
}

run_check $key {
  read_db $env(CHECK_DATABASE)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$block getDbUnitsPerMicron]
  set violations [open $out/$level.violations.tsv w]
  set counts {reserved_tracks 0 clock_trunk 0 padding 0}
  set partition $env(CHECK_PARTITION)
  source_case

  # the die's tracks and the places of the partitions come from the top's database
  if {$env(CHECK_ROLE) eq "top"} {
    set grids {}
    foreach {layer_name every} $env(CHECK_RESERVED) {
      set layer [$tech findLayer $layer_name]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        error "the die has no $layer_name tracks"
      }
      set direction [$layer getDirection]
      set positions [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
      set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
      for {set i 1} {$i < [llength $positions]} {incr i} {
        if {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]] != $pitch} {
          error "$layer_name tracks are not evenly spaced at [lindex $positions $i]"
        }
      }
      dict set grids $layer_name [list $direction [lindex $positions 0] $pitch [llength $positions] $every \
        [expr {[$layer getWidth] / 2}]]
    }
    set partitions {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq $partition} {
        lassign [$inst getLocation] x y
        lappend partitions [list [$inst getName] $x $y [$inst getOrient] [$master getWidth] [$master getHeight]]
      }
    }
    set facts [open $out/die.tcl w]
    puts $facts [list set grids $grids]
    puts $facts [list set partitions $partitions]
    puts $facts [list set die_unit $unit]
    close $facts
    set placements [list [list die 0 0 R0 0 0]]
  } else {
    if {![file exists $out/die.tcl]} {
      error "no die facts: the top's check writes them first"
    }
    source $out/die.tcl
    if {$die_unit != $unit} {
      error "the die and the partition have different database units"
    }
    set placements $partitions
    if {[llength $placements] == 0} {
      error "the die places no $level"
    }
  }

  # shapes on reserved tracks
  foreach net [$block getNets] {
    foreach shape [wire_shapes $net] {
      lassign $shape layer box what
      check_shape $layer $box "[$net getName] $what"
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] via_x via_y
          foreach item [via_boxes $via $via_x $via_y] {
            check_shape {*}$item "[$net getName] special via"
          }
        } else {
          check_shape [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] \
            "[$net getName] special wire"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        check_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          "pin [$bterm getName]"
      }
    }
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    check_shape [[$fill getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] fill
  }

  # clock trunk nets, from each clock port through buffers and inverters
  set trunk_layers $env(CHECK_TRUNK_LAYERS)
  set window [expr {round($env(CHECK_PIN_ACCESS) * $unit)}]
  set queue {}
  foreach port $env(CHECK_CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  set trunk {}
  set leaf 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {$name eq $partition} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks == 0} {
      lappend trunk $net
      set queue [concat $queue $next]
    } else {
      incr leaf
    }
  }
  puts "clock trunk: [llength $trunk] nets, $leaf leaf nets below them"
  foreach net $trunk {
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
    set off {}
    foreach shape [wire_shapes $net] {
      lassign $shape layer box what
      if {$what eq "via" || $layer in $trunk_layers} {
        continue
      }
      lassign $box box_x0 box_y0 box_x1 box_y1
      set near 0
      foreach area $access {
        lassign $area x0 y0 x1 y1
        if {$box_x0 >= $x0 && $box_y0 >= $y0 && $box_x1 <= $x1 && $box_y1 <= $y1} {
          set near 1
          break
        }
      }
      if {!$near} {
        dict lappend off $layer [list [expr {max($box_x1 - $box_x0, $box_y1 - $box_y0)}] $box_x0 $box_y0]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni $trunk_layers} {
          dict lappend off [[$sbox getTechLayer] getName] [list [expr {max([$sbox getDX], [$sbox getDY])}] [$sbox xMin] [$sbox yMin]]
        }
      }
    }
    if {[dict size $off]} {
      set parts {}
      set longest {0 0 0}
      dict for {layer segments} $off {
        set length [tcl::mathop::+ {*}[lmap segment $segments { lindex $segment 0 }]]
        lappend parts "[um $length] um on $layer"
        foreach segment $segments {
          if {[lindex $segment 0] > [lindex $longest 0]} {
            set longest $segment
          }
        }
      }
      foreach placement $placements {
        lassign [to_die $placement [lindex $longest 1] [lindex $longest 2]] x y
        record clock_trunk [lindex $placement 0] "[$net getName]: [join $parts {, }], the longest at ([um $x], [um $y])"
      }
    }
  }

  # padding of cells with five or more signal pins
  set site [expr {round($env(CHECK_SITE_WIDTH) * $unit)}]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || ![string match CORE* $type] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$pins >= $env(CHECK_PAD_PINS)}] [$inst getName]]
  }
  set padded 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] x0 x1 wanted name
      if {!$wanted} {
        continue
      }
      incr padded
      set sides {}
      if {$i > 0 && [lindex $cells [expr {$i - 1}] 1] > $x0 - $env(CHECK_PAD_SITES) * $site} {
        lappend sides "left ([lindex $cells [expr {$i - 1}] 3])"
      }
      if {$i < $count - 1 && [lindex $cells [expr {$i + 1}] 0] < $x1 + $env(CHECK_PAD_SITES) * $site} {
        lappend sides "right ([lindex $cells [expr {$i + 1}] 3])"
      }
      if {[llength $sides]} {
        foreach placement $placements {
          lassign [to_die $placement $x0 $y] x y_die
          record padding [lindex $placement 0] "$name at ([um $x], [um $y_die]), [join $sides { and }]"
        }
      }
    }
  }
  close $violations

  set summary [open $out/$level.counts.tsv w]
  puts $summary "trunk_nets\t[llength $trunk]"
  puts $summary "padded_cells\t$padded"
  puts $summary "placements\t[llength $placements]"
  dict for {rule count} $counts {
    puts $summary "$rule\t$count"
  }
  close $summary
  puts "$level: [llength $trunk] trunk nets, $padded padded cells, counts $counts"
}
