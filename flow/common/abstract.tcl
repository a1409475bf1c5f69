source [file dirname [info script]]/load.tcl

read_db $build/8_fill.odb
file mkdir $build/views
set lef $build/views/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# The chip's L2 routing runs on the reserved tracks over the block, so the abstract of a level that is placed
# in the chip (FLOW_ABSTRACT_OPEN_TRACKS=1) leaves each of them open by its width and the spacing on either
# side. The tracks beside it may hold the block's own wires at that spacing.
proc reserved_slots {layer_name every phase shift} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "the die has no $layer_name tracks"
  }
  set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set slots {}
  set index 0
  foreach position $positions {
    if {($index + $shift) % $every == $phase} {
      lappend slots [list [expr {$position - $reach}] [expr {$position + $reach}]]
    }
    incr index
  }
  return [list [$layer getDirection] [lsort -integer -index 0 $slots]]
}

proc cut_span {low high slots} {
  set pieces {}
  set start $low
  foreach slot $slots {
    lassign $slot slot_low slot_high
    if {$slot_high <= $start || $slot_low >= $high} {
      continue
    }
    if {$slot_low > $start} {
      lappend pieces [list $start $slot_low]
    }
    set start [expr {max($start, $slot_high)}]
  }
  if {$start < $high} {
    lappend pieces [list $start $high]
  }
  return $pieces
}

proc open_reserved_tracks {lef} {
  set open [dict create M6 [reserved_slots M6 $::reserved_m6_every $::reserved_m6_phase $::reserved_m6_shift]]
  if {$::top_routing_layer eq "M7"} {
    dict set open M7 [reserved_slots M7 $::reserved_m7_every $::reserved_m7_phase $::reserved_m7_shift]
  }

  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set rewritten {}
  set in_obstruction 0
  set layer ""
  set cut 0
  foreach line $lines {
    set words [string trim $line " ;"]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
    } elseif {$in_obstruction && [dict exists $open $layer] && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $words -> x0 y0 x1 y1]} {
      lassign [dict get $open $layer] direction slots
      lassign [lmap value [list $x0 $y0 $x1 $y1] { dbu $value }] x0 y0 x1 y1
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      if {$direction eq "HORIZONTAL"} {
        foreach piece [cut_span $y0 $y1 $slots] {
          lappend rewritten [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [microns $x0] [microns [lindex $piece 0]] \
            [microns $x1] [microns [lindex $piece 1]]]
        }
      } else {
        foreach piece [cut_span $x0 $x1 $slots] {
          lappend rewritten [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [microns [lindex $piece 0]] [microns $y0] \
            [microns [lindex $piece 1]] [microns $y1]]
        }
      }
      incr cut
      continue
    }
    lappend rewritten $line
  }
  if {$cut == 0} {
    error "the abstract has no obstruction on [join [dict keys $open] { or }]"
  }
  set file [open $lef w]
  puts -nonewline $file [join $rewritten \n]
  close $file
  dict for {layer grid} $open {
    puts "abstract: [llength [lindex $grid 1]] reserved $layer tracks left open"
  }
}

if {[info exists env(FLOW_ABSTRACT_OPEN_TRACKS)] && $env(FLOW_ABSTRACT_OPEN_TRACKS)} {
  open_reserved_tracks $lef
}
