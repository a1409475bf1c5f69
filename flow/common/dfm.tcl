# reserved routing tracks
proc reserve_tracks {layer_name every phase shift} {
  set block [block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }

  set index 0
  set reserved 0
  foreach position $positions {
    if {($index + $shift) % $every == $phase} {
      set low [expr {$position - $half}]
      set high [expr {$position + $half}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
      } else {
        odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
      }
      incr reserved
    }
    incr index
  }
  puts "reserved $reserved of [llength $positions] $layer_name tracks"
}

proc reserve_level_tracks {} {
  reserve_tracks M6 $::reserved_m6_every $::reserved_m6_phase $::reserved_m6_shift
  if {$::top_routing_layer eq "M7"} {
    reserve_tracks M7 $::reserved_m7_every $::reserved_m7_phase $::reserved_m7_shift
  }
}

# padding of cells with many signal pins
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr pins
        }
      }
      if {$pins >= $::pad_min_signal_pins} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Padding is not kept in the database, so every session that places or legalizes cells sets it again.
proc pad_cells {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left $::pad_sites -right $::pad_sites
  puts "padding $::pad_sites site on each side of [llength $masters] masters"
}

# clock trunk layers
# The range binds clock nets that reach no register clock pin, which are the trunk from the root to the
# last buffer above the flops. The tree stage calls this ahead of global routing.
proc clock_trunk_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}

# Global routing does not derate a layer for the reserved tracks, so the routing stages take their share off
# its capacity ahead of global_route.
proc reserved_track_adjustment {} {
  set_global_routing_layer_adjustment M6 [expr {1.0 / $::reserved_m6_every}]
  if {$::top_routing_layer eq "M7"} {
    set_global_routing_layer_adjustment M7 [expr {1.0 / $::reserved_m7_every}]
  }
}
