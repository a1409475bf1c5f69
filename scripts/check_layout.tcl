source $env(CHECK_SETTINGS)

set lefs $env(CHECK_LEF)
if {[info exists partition]} {
  lappend lefs [file dirname $env(CHECK_DEF)]/partition/$partition.lef
}
foreach lef $lefs {
  read_lef $lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set faults 0

proc um {dbu} {
  return [expr {double($dbu) / $::unit}]
}

proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}

proc on_grid {value step} {
  set ratio [expr {$value / $step}]
  return [expr {abs($ratio - round($ratio)) < 1e-6}]
}

# outline and track phase
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fault "die origin is not at 0 0"
}
if {![on_grid $width 0.256] || ![on_grid $height 0.32]} {
  fault "die $width x $height um is off the track phase of the top (0.256 um in x, 0.32 um in y)"
}
if {![on_grid [um [$core xMin]] $site_width] || ![on_grid [um [$core yMin]] $row_height]} {
  fault "core origin [um [$core xMin]] [um [$core yMin]] is off the site and row grid"
}
if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
  fault "die $width x $height um differs from the settings ($die_width x $die_height)"
}

# macros: legal, and where the floorplan puts them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
    fault "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "[$inst getName] lies outside the core"
  }
  if {![on_grid [um [$box yMin]] 0.048]} {
    fault "[$inst getName] at y [um [$box yMin]] puts its M4 pins off the tracks"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$box xMax] > [$next xMin] && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
      fault "[$inst getName] overlaps [$other getName]"
    }
  }
}

proc by_x {master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# partitions: fixed at their origins, on the grid that keeps tracks, sites and rows in step, with narrow
# channels between them
if {[info exists partition_origins]} {
  set previous ""
  foreach {name origin} $partition_origins {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition} {
      fault "$name is not an instance of $partition"
      continue
    }
    lassign $origin x y
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 1e-6 || abs([um [$box yMin]] - $y) > 1e-6 || [$inst getOrient] ne "R0"} {
      fault "$name is [$inst getOrient] at [um [$box xMin]] [um [$box yMin]], not R0 at $x $y"
    }
    if {![on_grid $x 6.912] || ![on_grid $y 8.64]} {
      fault "$name origin $x $y is off the 6.912 by 8.64 um grid"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel > $max_channel || $channel < 0} {
        fault "channel of $channel um west of $name, over $max_channel um"
      }
    }
    set previous $inst
  }
}

# fakeram pins lie on the macro's own west edge, so R0 faces them west and MY east
if {[info exists walk_macro]} {
  foreach master [list $walk_macro $replay_macro] {
    foreach inst [by_x $master] {
      if {[$inst getOrient] ne "R0" || [um [expr {[$core xMax] - [[$inst getBBox] xMax]}]] > 0.1} {
        fault "[$inst getName] is [$inst getOrient] at x [um [[$inst getBBox] xMax]], not R0 against the east core edge"
      }
    }
  }
}

if {[info exists data_macro]} {
  set data [by_x $data_macro]
  if {[llength $data] != 2} {
    fault "expected two $data_macro, found [llength $data]"
  } else {
    lassign $data west east
    if {[$west getOrient] ne "MY" || [[$west getBBox] xMin] != [$core xMin]} {
      fault "west data macro is [$west getOrient] at x [um [[$west getBBox] xMin]], not MY against the west core edge"
    }
    if {[$east getOrient] ne "R0" || [[$east getBBox] xMax] != [$core xMax]} {
      fault "east data macro is [$east getOrient] at x [um [[$east getBBox] xMax]], not R0 against the east core edge"
    }
  }
}

if {[info exists tag_macro]} {
  set tags [by_x $tag_macro]
  if {[lmap inst $tags { $inst getOrient }] ne {MY R0 MY R0}} {
    fault "tag macros are [lmap inst $tags { $inst getOrient }] from west to east, not MY R0 MY R0 facing their channels"
  } else {
    set left [[[lindex $tags 0] getBBox] xMin]
    set right [[[lindex $tags end] getBBox] xMax]
    if {abs([um [expr {($left + $right) / 2}]] - $width / 2) > 1.0} {
      fault "tag macros are not centred on the north edge"
    }
    foreach inst $tags {
      if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > $tag_top_margin + 0.1} {
        fault "[$inst getName] is not at the north edge"
      }
    }
  }
}

# keep-outs: no cell in a macro's row halo or in a tag channel
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
set halo_x [expr {round($row_halo_x * $unit)}]
set halo_y [expr {round($row_halo_y * $unit)}]
set intruders 0
foreach inst [concat $cells $taps] {
  set box [$inst getBBox]
  foreach macro $macros {
    set outer [$macro getBBox]
    if {[$box xMin] < [$outer xMax] + $halo_x - 1 && [$box xMax] > [$outer xMin] - $halo_x + 1
        && [$box yMin] < [$outer yMax] + $halo_y - 1 && [$box yMax] > [$outer yMin] - $halo_y + 1} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] lies in the keep-out of [$macro getName]"
      }
      break
    }
  }
}
if {$intruders > 5} {
  fault "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# utilization: cells with their padding over the core less the macros
set sites [expr {round($site_width * $unit)}]
set cell_area 0.0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  set signal_pins [llength [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]]
  set cell_width [$master getWidth]
  if {$signal_pins >= $pad_min_signal_pins} {
    set cell_width [expr {$cell_width + 2 * $pad_sites * $sites}]
  }
  set cell_area [expr {$cell_area + double($cell_width) * [$master getHeight]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy] - $macro_area)}]
if {![info exists target_utilization]} {
  puts [format "utilization %.1f%% (%.0f um2 of padded cells, no target)" $utilization [expr {$cell_area / $unit / $unit}]]
} else {
  puts [format "utilization %.1f%% (%.0f um2 of padded cells, target %s%%)" $utilization [expr {$cell_area / $unit / $unit}] $target_utilization]
  if {$utilization < $target_utilization - 2 || $utilization > $target_utilization + 8} {
    fault [format "utilization %.1f%% is outside %s%% less 2 or plus 8 points for placement repair" $utilization $target_utilization]
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "SLVT %.1f%% of %d cells" $share [llength $cells]]
if {$share > $max_slvt_share} {
  fault [format "SLVT is %.1f%% of the cells, over %s%%" $share $max_slvt_share]
}

# padding: every cell with enough signal pins has a free site on each side
set rows {}
foreach inst [concat $cells $taps] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set crowded 0
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  for {set i 0} {$i < [llength $row]} {incr i} {
    lassign [lindex $row $i] low high inst
    set master [$inst getMaster]
    set signal_pins [llength [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]]
    if {$signal_pins < $pad_min_signal_pins} {
      continue
    }
    if {$i > 0 && [lindex $row $i-1 1] > $low - $pad_sites * $sites} {
      incr crowded
    }
    if {$i < [llength $row] - 1 && [lindex $row $i+1 0] < $high + $pad_sites * $sites} {
      incr crowded
    }
  }
}
if {$crowded} {
  fault "$crowded sides of padded cells touch a neighbour"
}

# taps within reach along the rows
set tap_rows {}
foreach inst $taps {
  set box [$inst getBBox]
  dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set reach [expr {30 * $unit}]
set far 0
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1e12
  foreach y [list [$box yMin] [expr {[$box yMin] - [$box getDY]}] [expr {[$box yMin] + [$box getDY]}]] {
    if {[dict exists $tap_rows $y]} {
      foreach tap [dict get $tap_rows $y] {
        set nearest [expr {min($nearest, abs($tap - $x))}]
      }
    }
  }
  if {$nearest > $reach} {
    incr far
  }
}
if {$far} {
  fault "$far cells lie over 30 um from a tap"
}

# pin sides, pin layers and the clock pin
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [$::block getDieArea]
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}

# fetch port of a pin from its bit, or -1
proc fetch_port {name} {
  if {![info exists ::fetch_buses] || ![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] || ![dict exists $::fetch_buses $bus]} {
    return -1
  }
  return [expr {$bit / [dict get $::fetch_buses $bus]}]
}

set supply_layer [expr {[info exists supply_pin_layer] ? $supply_pin_layer : $top_routing_layer}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fault "supply pin of [$bterm getName] on [[$box getTechLayer] getName], not $supply_layer"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  set port [fetch_port $name]
  set expected ""
  if {$port >= 0} {
    set expected [expr {$port < 4 ? "top" : "bottom"}]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set middle [expr {($port % 4 + 0.5) * $width / 4}]
    if {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $middle) > $fetch_group_width / 2} {
      fault "$name of fetch port $port lies over [expr {$fetch_group_width / 2}] um from the middle of its quarter"
    }
  }
  foreach {patterns side} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    fault "$name has no edge in the settings"
  } elseif {$edge ne $expected} {
    fault "$name is on the $edge edge, not $expected"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni [list $pin_layer_vertical $pin_layer_horizontal]} {
    fault "$name is on $layer"
  }
}
set clock_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
if {abs([um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] - $width / 2) > 0.5} {
  fault "$clock_port is not at the middle of the north edge"
}

# routing layers: no supply wire above the level's supply layer, and no signal wire above its top layer
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        fault "[$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fault "[$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# reserved tracks: obstructed, and no supply wire on them or wider than the minimum on their layer
proc check_reserved {layer_name every phase shift} {
  set block $::block
  set core [$block getCoreArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved {}
  set index 0
  foreach position $tracks {
    if {($index + $shift) % $every == $phase} {
      dict set reserved $position 1
    }
    incr index
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$horizontal && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
      dict set obstructed [expr {([$box yMin] + [$box yMax]) / 2}] 1
    } elseif {!$horizontal && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
      dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set missing [llength [lmap position [dict keys $reserved] { if {[dict exists $obstructed $position]} continue; set position }]]
  if {$missing} {
    fault "$missing reserved $layer_name tracks have no routing blockage"
  }
  puts "reserved $layer_name tracks: [dict size $reserved], with a blockage: [expr {[dict size $reserved] - $missing}]"
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set across [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {$across > [$layer getWidth]} {
          fault "[$net getName] has a $layer_name strap [um $across] um wide"
        }
        if {[dict exists $reserved $centre]} {
          fault "[$net getName] has a wire on the reserved $layer_name track at [um $centre]"
        }
      }
    }
  }
}
check_reserved M6 $reserved_m6_every $reserved_m6_phase $reserved_m6_shift
if {$top_routing_layer eq "M7"} {
  check_reserved M7 $reserved_m7_every $reserved_m7_phase $reserved_m7_shift
}

# macro supply: each macro takes VDD and VSS through vias on its own pins
proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}
proc pin_layer {master name} {
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set layer [pin_layer [$inst getMaster] $name]
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [via_bottom $wire] eq $layer} {
          if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            incr vias
          }
        }
      }
    }
    if {$vias == 0} {
      fault "[$inst getName] has no via on its $name pins"
    }
  }
}

# scan chains: walk back from each scan output, through buffers, flop by flop to the scan input
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# follow a net back through buffers and inverters to the cell that drives it, counting the inversions
proc through_buffers {net} {
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $net "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
      return [list $net $driver $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chain k of a level with partitions must pass once through chain k % n of the k / n-th partition from
# the west; the partition's own check covers the inside.
set chained {}
set passed {}
set partitions {}
if {[info exists scan_partition_chains]} {
  set partitions [lmap entry [lsort -integer -index 0 [lmap name [dict keys $partition_origins] {
    list [[[$block findInst $name] getBBox] xMin] [$block findInst $name] }]] { lindex $entry 1 }]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  set scan_in_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set length 0
  set net $out
  set last ""
  set through ""
  while {1} {
    lassign [through_buffers $net] net driver
    if {$net eq $scan_in_net} {
      break
    }
    if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
      set partition_inst [$driver getInst]
      if {![regexp "^$scan_out_port\\\[(\\d+)\\\]\$" [[$driver getMTerm] getName] -> inner] || $through ne ""} {
        fault "chain $chain breaks at [$partition_inst getName]/[[$driver getMTerm] getName]"
        break
      }
      set through "[$partition_inst getName] chain $inner"
      dict lappend passed $through $chain
      if {[lindex $partitions [expr {$chain / $scan_partition_chains}]] ne $partition_inst || $chain % $scan_partition_chains != $inner} {
        fault "chain $chain passes through $through"
      }
      set net [[$partition_inst findITerm "$scan_in_port\[$inner\]"] getNet]
      continue
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "QN" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      fault "chain $chain breaks at net [$net getName]"
      break
    }
    set flop [$driver getInst]
    if {$last eq ""} {
      set last $flop
    }
    if {[dict exists $chained [$flop getName]]} {
      fault "chain $chain passes [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $chain
    if {[clock_port $flop] ne [lindex $scan_chain_clocks $chain]} {
      fault "[$flop getName] in chain $chain is clocked by [clock_port $flop], not [lindex $scan_chain_clocks $chain]"
    }
    incr length
    set net [[$flop findITerm SI] getNet]
  }
  puts "scan chain $chain: $length flops[expr {$through eq "" ? "" : ", through $through"}]"
  if {$last ne "" && [string match $scan_no_end_pattern [$last getName]]} {
    fault "chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {$through eq "" && [llength $partitions] && $chain < [llength $partitions] * $scan_partition_chains} {
    fault "chain $chain passes through no partition"
  }
}
dict for {passage chains} $passed {
  if {[llength $chains] > 1} {
    fault "chains $chains all pass through $passage"
  }
}
set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      if {$flops - [dict size $chained] <= 5} {
        fault "[$inst getName] is in no chain"
      }
    }
    lassign [through_buffers [[$inst findITerm SE] getNet]] enable driver inversions
    if {[$enable getName] ne $scan_enable || $inversions % 2} {
      fault "[$inst getName] takes SE from [$enable getName], not $scan_enable"
    }
  }
}
puts "scan flops: $flops, in chains: [dict size $chained]"

if {$faults} {
  puts "LAYOUT CHECK FAIL: $faults faults"
  exit 1
}
puts "LAYOUT CHECK PASS"
