source [file dirname [info script]]/result.tcl

set key $env(CHECK_KEY)
set measure $env(CHECK_MEASURE)

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

run_check $key {
  read_db $env(CHECK_DATABASE)
  source_case
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  if {$measure eq "utilization"} {
    # padded standard cells over the core less the macros
    set site [expr {round($env(CHECK_SITE_WIDTH) * $unit)}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set type [$master getType]
      if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
      } elseif {$type eq "CORE"} {
        set width [$master getWidth]
        if {[signal_pins $master] >= $env(CHECK_PAD_PINS)} {
          set width [expr {$width + 2 * $site}]
        }
        set cell_area [expr {$cell_area + double($width) * [$master getHeight]}]
        incr cells
      }
    }
    set core [$block getCoreArea]
    set free [expr {double([$core dx]) * [$core dy] - $macro_area}]
    set utilization [expr {100.0 * $cell_area / $free}]
    set low [expr {$env(CHECK_TARGET) - $env(CHECK_BELOW)}]
    set high [expr {$env(CHECK_TARGET) + $env(CHECK_ABOVE)}]
    result [expr {$utilization >= $low && $utilization <= $high}] $key $env(CHECK_ITEM) \
      [format "%.1f%% (%g to %g), %.0f um2 of padded cells (%d) over %.0f um2" $utilization $low $high \
        [expr {$cell_area / $unit / $unit}] $cells [expr {$free / $unit / $unit}]]
  } elseif {$measure eq "channels"} {
    # gaps between facing partitions
    set blocks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] eq $env(CHECK_PARTITION)} {
        set box [$inst getBBox]
        lappend blocks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $blocks] < 2} {
      error "[llength $blocks] instances of $env(CHECK_PARTITION) in [file tail $env(CHECK_DATABASE)]"
    }
    set channels 0
    foreach axis {x y} low_index {1 2} high_index {3 4} {
      set sorted [lsort -integer -index $low_index $blocks]
      for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
        set first [lindex $sorted $i]
        set second [lindex $sorted [expr {$i + 1}]]
        set across [expr {$axis eq "x" ? [list 2 4] : [list 1 3]}]
        set overlap [expr {min([lindex $first [lindex $across 1]], [lindex $second [lindex $across 1]]) -
          max([lindex $first [lindex $across 0]], [lindex $second [lindex $across 0]])}]
        if {$overlap <= 0} {
          continue
        }
        set gap [expr {double([lindex $second $low_index] - [lindex $first $high_index]) / $unit}]
        incr channels
        result [expr {$gap <= $env(CHECK_MAX_CHANNEL) && $gap >= 0}] $key \
          "[lindex $first 0]-[lindex $second 0]" [format "%.3f um (at most %s)" $gap $env(CHECK_MAX_CHANNEL)]
      }
    }
    if {$channels == 0} {
      error "no two instances of $env(CHECK_PARTITION) face each other"
    }
  } else {
    error "unknown measure $measure"
  }
}
