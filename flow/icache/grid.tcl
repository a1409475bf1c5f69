add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the top's own rows, M8 and M9 for the bulk
# pdngen keeps the rails and M5 straps off the partitions, whose abstracts obstruct M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch \
  -offset $strap_m5_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing -pitch $strap_m8_pitch \
  -offset $strap_m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing -pitch $strap_m9_pitch \
  -offset $strap_m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# walk cache and replay queue
# Both are narrow against the core strap pitch, so each gets straps of its own across its M4 pin stripes.
define_pdn_grid -name sram -macro -cells [list $walk_macro $replay_macro] -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M8 runs to the die edge so that both nets cross the macros at the east edge, and pdngen pins it there.
# The level's supply pins are rebuilt on M9 alone.
foreach name {VDD VSS} {
  set bterm [[block] findBTerm $name]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $kept {
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $supply_pin_layer] {*}$box
  }
  $bpin setPlacementStatus FIRM
}

# M9 straps over the replay queue
# At the east edge the pitch can leave a net's nearest M9 strap several microns from the macro, whose current
# then runs along M8. Such a net gets one more strap over the macro, as near its middle as the spacing allows,
# with a pin and the cut array of the other M8 crossings. pdngen drops a second set of stripes on a layer,
# so the strap is drawn from the database.
set m9 [[ord::get_db_tech] findLayer M9]
set die [[block] getDieArea]
set macro_box ""
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $replay_macro} {
    set macro_box [$inst getBBox]
  }
}
set width [dbu $strap_m9_width]
set spacing [dbu $strap_m9_spacing]
foreach name {VDD VSS} {
  set net [[block] findNet $name]
  set straps {}
  set own {}
  set cut_array ""
  foreach other {VDD VSS} {
    foreach swire [[[block] findNet $other] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {$other eq $name && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getTopLayer] eq $m9} {
            set cut_array [$box getBlockVia]
          }
        } elseif {[$box getTechLayer] eq $m9} {
          lappend straps [list [$box xMin] [$box xMax]]
          if {$other eq $name} {
            lappend own [expr {max(0, [$box xMin] - [$macro_box xMax], [$macro_box xMin] - [$box xMax])}]
          }
        }
      }
    }
  }
  if {[tcl::mathfunc::min {*}$own] <= [dbu $strap_m9_reach]} {
    continue
  }

  set middle [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set centre ""
  for {set shift 0} {$shift < [$macro_box getDX] / 2 && $centre eq ""} {incr shift [dbu 0.08]} {
    foreach candidate [list [expr {$middle - $shift}] [expr {$middle + $shift}]] {
      set low [expr {$candidate - $width / 2}]
      set high [expr {$low + $width}]
      set clear [expr {$low >= [$die xMin] && $high <= [$die xMax]}]
      foreach strap $straps {
        if {$low < [lindex $strap 1] + $spacing && $high > [lindex $strap 0] - $spacing} {
          set clear 0
        }
      }
      if {$clear && $centre eq ""} {
        set centre $candidate
      }
    }
  }
  if {$centre eq ""} {
    error "no room for a $name strap on M9 over the replay queue"
  }

  set low [expr {$centre - $width / 2}]
  set high [expr {$low + $width}]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $m9 $low [$die yMin] $high [$die yMax] STRIPE
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMin] <= $low && [$box xMax] >= $high} {
        odb::dbSBox_create $wire $cut_array $centre [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      }
    }
  }
  set bpin [odb::dbBPin_create [[block] findBTerm $name]]
  odb::dbBox_create $bpin $m9 $low [$die yMin] $high [$die yMax]
  $bpin setPlacementStatus FIRM
  puts [format "added a %s strap on M9 at x = %.3f um over the replay queue" $name [microns $centre]]
}

# M6 groups in the top's own area, stopped 1 um short of the partitions
add_strap_groups M6 M5 VIA56 {VDD VSS VDD VSS} $strap_m6_group_pitch \
  $reserved_m6_every $reserved_m6_phase $reserved_m6_shift $group_clearance

# horizontal supply shapes of a net on a layer, from its own wires and the partitions' pins
proc supply_rows {net layer} {
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
          lappend rows [list [expr {[$box xMin] + $x}] [expr {[$box xMax] + $x}] [expr {[$box yMin] + $y}] [expr {[$box yMax] + $y}]]
        }
      }
    }
  }
  return $rows
}

# M7 groups of three minimum-width wires on the free tracks between two reserved ones, full height
# A wider strap would need 0.072 um to a later wire on a reserved track. Each wire drops onto the M6
# groups and the partitions' M6 pins, and takes its supply from the M8 straps above.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set half [expr {[$m7 getWidth] / 2}]
set cut_pitch [dbu 0.4]
lassign [lmap value [core_box] { dbu $value }] left bottom right top
set tracks [[[block] findTrackGrid $m7] getGridX]
set group_step [expr {round([dbu $strap_m7_group_pitch] / ([lindex $tracks 1] - [lindex $tracks 0]))}]

foreach name {VDD VSS} {
  set net [[block] findNet $name]
  dict set below $name [supply_rows $net $m6]
  dict set above $name [supply_rows $net $m8]
  dict set wires $name [odb::dbSWire_create $net ROUTED]
}

set index 0
set groups 0
set vias 0
foreach x $tracks {
  if {($index + $reserved_m7_shift) % $reserved_m7_every == $reserved_m7_phase && $index % $group_step < $reserved_m7_every
      && $index + $reserved_m7_every <= [llength $tracks] && $x - $half > $left && [lindex $tracks $index+3] + $half < $right} {
    set nets [expr {$groups % 2 ? {VSS VDD VSS} : {VDD VSS VDD}}]
    foreach name $nets wire_x [lrange $tracks $index+1 $index+3] {
      set wire [dict get $wires $name]
      odb::dbSBox_create $wire $m7 [expr {$wire_x - $half}] $bottom [expr {$wire_x + $half}] $top STRIPE
      foreach row [dict get $below $name] {
        lassign $row x_low x_high y_low y_high
        if {$x_low <= $wire_x - 2 * $half && $x_high >= $wire_x + 2 * $half} {
          odb::dbSBox_create $wire $via67 $wire_x [expr {($y_low + $y_high) / 2}] STRIPE
          incr vias
        }
      }
      foreach row [dict get $above $name] {
        lassign $row x_low x_high y_low y_high
        if {$x_low <= $wire_x - 2 * $half && $x_high >= $wire_x + 2 * $half} {
          for {set y [expr {$y_low + $cut_pitch / 2}]} {$y < $y_high} {incr y $cut_pitch} {
            odb::dbSBox_create $wire $via78 $wire_x $y STRIPE
            incr vias
          }
        }
      }
    }
    incr groups
  }
  incr index
}
puts "added $groups M7 groups with $vias vias"

# every free M7 track over the middle of each partition
# Sign-off's solver draws the whole current of a partition's supply pin at the middle of the pin, which is
# a minimum-width M6 wire across the partition. Over the middle every free track therefore carries a wire,
# VDD and VSS in turn, with a via to every pin and every M8 strap of its net that it crosses. The column
# stops short of the partition's edges, where the top reaches the partition's signal pins.
set column_half [dbu $partition_column_half_width]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set pins {}
  foreach name {VDD VSS} {
    foreach row [dict get $below $name] {
      lassign $row x_low x_high y_low y_high
      if {$x_low >= [$box xMin] && $x_high <= [$box xMax] && $y_low >= [$box yMin] && $y_high <= [$box yMax]} {
        lappend pins [list $name {*}$row]
      }
    }
  }
  set column_low [expr {[tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 3 }]] - [dbu 0.5]}]
  set column_high [expr {[tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 4 }]] + [dbu 0.5]}]

  set taken {}
  foreach name {VDD VSS} {
    foreach swire [[[block] findNet $name] getSWires] {
      foreach wire_box [$swire getWires] {
        if {![$wire_box isVia] && [$wire_box getTechLayer] eq $m7 && [$wire_box yMin] <= $column_low
            && [$wire_box yMax] >= $column_high} {
          dict set taken [expr {([$wire_box xMin] + [$wire_box xMax]) / 2}] $name
        }
      }
    }
  }

  set index 0
  set last VSS
  set added 0
  set cuts 0
  foreach x $tracks {
    if {abs($x - $middle) <= $column_half && ($index + $reserved_m7_shift) % $reserved_m7_every != $reserved_m7_phase} {
      if {[dict exists $taken $x]} {
        set last [dict get $taken $x]
      } else {
        set last [expr {$last eq "VDD" ? "VSS" : "VDD"}]
        set wire [dict get $wires $last]
        odb::dbSBox_create $wire $m7 [expr {$x - $half}] $column_low [expr {$x + $half}] $column_high STRIPE
        incr added
        foreach pin $pins {
          lassign $pin name x_low x_high y_low y_high
          if {$name eq $last} {
            odb::dbSBox_create $wire $via67 $x [expr {($y_low + $y_high) / 2}] STRIPE
            incr cuts
          }
        }
        foreach row [dict get $above $last] {
          lassign $row x_low x_high y_low y_high
          if {$x_low <= $x - 2 * $half && $x_high >= $x + 2 * $half && $y_low >= $column_low && $y_high <= $column_high} {
            for {set y [expr {$y_low + $cut_pitch / 2}]} {$y < $y_high} {incr y $cut_pitch} {
              odb::dbSBox_create $wire $via78 $x $y STRIPE
              incr cuts
            }
          }
        }
      }
    }
    incr index
  }
  puts [format "%s: %d M7 wires over the middle, %d vias" [$inst getName] $added $cuts]
}

# every free M6 and M7 track over the two east macros
# The replay queue took its current through a few M7 group wires and single cuts onto the M6 groups,
# and dropped 2.8% at sign-off. Over both macros every free track therefore carries a minimum-width wire,
# VDD and VSS in turn, tied down to the macro's M5 straps and up to the M8 straps that cross it.
proc supply_boxes {layer} {
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[[block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend found [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

proc other_net {name} {
  return [expr {$name eq "VDD" ? "VSS" : "VDD"}]
}

proc fill_macro_tracks {inst} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set half [expr {[$m6 getWidth] / 2}]
  set cut_pitch [dbu 0.4]
  lassign [lmap value [core_box] { dbu $value }] left bottom right top
  set box [$inst getBBox]
  set x_low [expr {max([$box xMin], $left)}]
  set x_high [expr {min([$box xMax], $right)}]
  set y_low [$box yMin]
  set y_high [$box yMax]
  foreach name {VDD VSS} {
    dict set wires $name [odb::dbSWire_create [[block] findNet $name] ROUTED]
  }

  # tracks that a group wire already takes across the macro
  set taken_rows {}
  foreach shape [supply_boxes $m6] {
    lassign $shape name xl yl xh yh
    if {$xl <= $x_low && $xh >= $x_high} {
      dict set taken_rows [expr {($yl + $yh) / 2}] $name
    }
  }
  set taken_columns {}
  foreach shape [supply_boxes $m7] {
    lassign $shape name xl yl xh yh
    if {$yl <= $y_low && $yh >= $y_high} {
      dict set taken_columns [expr {($xl + $xh) / 2}] $name
    }
  }

  # rows and columns as {position net new}, each new wire of the other net than the one before it
  set rows {}
  set index 0
  set last VSS
  foreach y [[[block] findTrackGrid $m6] getGridY] {
    if {$y - $half >= $y_low && $y + $half <= $y_high
        && ($index + $::reserved_m6_shift) % $::reserved_m6_every != $::reserved_m6_phase} {
      if {[dict exists $taken_rows $y]} {
        set last [dict get $taken_rows $y]
        lappend rows [list $y $last 0]
      } else {
        set last [other_net $last]
        odb::dbSBox_create [dict get $wires $last] $m6 $x_low [expr {$y - $half}] $x_high [expr {$y + $half}] STRIPE
        lappend rows [list $y $last 1]
      }
    }
    incr index
  }
  set columns {}
  set index 0
  set last VSS
  foreach x [[[block] findTrackGrid $m7] getGridX] {
    if {$x - $half >= $x_low && $x + $half <= $x_high
        && ($index + $::reserved_m7_shift) % $::reserved_m7_every != $::reserved_m7_phase} {
      if {[dict exists $taken_columns $x]} {
        set last [dict get $taken_columns $x]
        lappend columns [list $x $last 0]
      } else {
        set last [other_net $last]
        odb::dbSBox_create [dict get $wires $last] $m7 [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high STRIPE
        lappend columns [list $x $last 1]
      }
    }
    incr index
  }

  # new rows onto the M5 straps, every crossing of a new wire between M6 and M7, new columns into M8
  set via56 [$tech findVia VIA56]
  set via67 [$tech findVia VIA67]
  set via78 [$tech findVia VIA78]
  set cuts 0
  set straps [supply_boxes [$tech findLayer M5]]
  foreach row $rows {
    lassign $row y name new
    if {!$new} {
      continue
    }
    foreach shape $straps {
      lassign $shape strap xl yl xh yh
      set x [expr {($xl + $xh) / 2}]
      if {$strap eq $name && $yh - $yl > $xh - $xl && $yl <= $y - $half && $yh >= $y + $half && $x > $x_low && $x < $x_high} {
        odb::dbSBox_create [dict get $wires $name] $via56 $x $y STRIPE
        incr cuts
      }
    }
  }
  set straps [supply_boxes [$tech findLayer M8]]
  foreach column $columns {
    lassign $column x name new
    foreach row $rows {
      lassign $row y row_name row_new
      if {$row_name eq $name && ($new || $row_new)} {
        odb::dbSBox_create [dict get $wires $name] $via67 $x $y STRIPE
        incr cuts
      }
    }
    if {!$new} {
      continue
    }
    foreach shape $straps {
      lassign $shape strap xl yl xh yh
      if {$strap eq $name && $xl <= $x - $half && $xh >= $x + $half && $yl >= $y_low && $yh <= $y_high} {
        for {set y [expr {$yl + $cut_pitch / 2}]} {$y < $yh} {incr y $cut_pitch} {
          odb::dbSBox_create [dict get $wires $name] $via78 $x $y STRIPE
          incr cuts
        }
      }
    }
  }
  puts [format "%s: %d M6 and %d M7 wires, %d vias" [$inst getName] [llength [lsearch -all -index 2 $rows 1]] \
    [llength [lsearch -all -index 2 $columns 1]] $cuts]
}

foreach master [list $walk_macro $replay_macro] {
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      fill_macro_tracks $inst
    }
  }
}
