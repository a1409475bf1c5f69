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
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$strap_m8_pitch / 2 - $strap_m8_width}] \
  -pitch $strap_m8_pitch -offset $strap_m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}] \
  -pitch $strap_m9_pitch -offset $strap_m9_offset -extend_to_boundary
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
