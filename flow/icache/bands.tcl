source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/dfm.tcl

open_stage 4_place
set_routing_layers -signal $signal_layers
reserved_track_adjustment
global_route -congestion_report_file $build/bands/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
set wns [worst_slack -max]
set tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -fields {cap slew fanout} -digits 1 > $build/bands/setup.rpt
report_checks -path_delay max -group_path_count 300 -format end -digits 1 > $build/bands/endpoints.rpt

# wires across vertical cuts beside each partition, by band, from the routes' own guides
set partitions [lmap name [dict keys $partition_origins] { [block] findInst $name }]
set row_low [[[lindex $partitions 0] getBBox] yMin]
set row_high [[[lindex $partitions 0] getBBox] yMax]
set cuts {}
foreach inst $partitions {
  lappend cuts [expr {[[$inst getBBox] xMin] - [dbu 1.0]}]
}
lappend cuts [expr {[[[lindex $partitions end] getBBox] xMax] + [dbu 1.0]}]

set report [open $build/bands/overflow.rpt w]
puts $report [format "global route: wns %.1f ps, tns %.1f ps" $wns $tns]
puts $report "cut_x_um band M2 M4 M6 wires height_um tracks use"
lassign [core_box] core_left core_bottom core_right core_top
set bands [list north $row_high [dbu $core_top] south [dbu $core_bottom] $row_low]
foreach cut $cuts {
  foreach {band low high} $bands {
    set counts {M2 0 M4 0 M6 0}
    foreach net [[block] getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set seen {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {[dict exists $counts $layer] && [$box xMin] < $cut && [$box xMax] > $cut
            && [$box yMin] >= $low - [dbu 1.0] && [$box yMax] <= $high + [dbu 1.0] && $layer ni $seen} {
          dict incr counts $layer
          lappend seen $layer
        }
      }
    }
    set wires [expr {[dict get $counts M2] + [dict get $counts M4] + [dict get $counts M6]}]
    set height [microns [expr {$high - $low}]]
    # horizontal tracks that global routing offers: M4 and M6, less the reserved fifth of M6 and a
    # quarter for vias and pin access
    set tracks [expr {0.75 * $height * (1 / 0.048 + 0.8 / 0.064)}]
    puts $report [format "%8.3f %-5s %4d %4d %4d %5d %7.2f %6.0f %5.2f" [microns $cut] $band \
      [dict get $counts M2] [dict get $counts M4] [dict get $counts M6] $wires $height $tracks [expr {$wires / $tracks}]]
  }
}
close $report
