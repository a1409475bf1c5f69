# trunk to the partitions
# The clock port feeds an H of three levels to the four partition clock pins: a root buffer below the
# port, a buffer between each pair of partitions and one above each partition pin. Hung on the registers'
# tree instead, the partitions were reached after 285 ps, five levels down, and the die came to 590 to
# 610 ps of insertion. The tree builder leaves the trunk's nets alone and balances the registers against
# the trunk and the partitions' own insertion.

# a trunk buffer centred on x, or with its input pin on x
proc trunk_buffer {name x y input {at centre}} {
  set block [block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_trunk_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set offset [expr {[[$inst getMaster] getWidth] / 2}]
  if {$at eq "input"} {
    set box [[lindex [[[$inst findITerm A] getMTerm] getMPins] 0] getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  $inst setLocation [expr {[dbu $x] - $offset}] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

proc build_partition_trunk {} {
  set port_net [[[block] findBTerm $::clock_port] getNet]
  set pins [lmap inst [partitions] { $inst findITerm $::partition_clock_pin }]
  foreach iterm $pins {
    $iterm disconnect
  }

  lassign [core_box] core_left core_bottom core_right core_top
  set pin_y [microns [[[lindex $pins 0] getBBox] yMax]]
  set pin_xs [lmap iterm $pins { microns [lindex [pin_location $iterm] 0] }]
  set root_x [microns [lindex [pin_location [lindex [[[block] findBTerm $::clock_port] getBPins] 0]] 0]]

  set nets {}
  set root [trunk_buffer clock_trunk_root $root_x [expr {$core_top - $::clock_trunk_root_depth}] $port_net input]
  lappend nets $root
  foreach side {west east} first {0 2} {
    set x [expr {([lindex $pin_xs $first] + [lindex $pin_xs $first+1]) / 2}]
    set branch [trunk_buffer clock_trunk_$side $x [expr {$pin_y + $::clock_trunk_branch_height}] $root]
    lappend nets $branch
    foreach index [list $first [expr {$first + 1}]] {
      set inst [[lindex $pins $index] getInst]
      set leaf [trunk_buffer clock_trunk_[$inst getName] [lindex $pin_xs $index] [expr {$pin_y + $::clock_trunk_leaf_height}] $branch]
      [lindex $pins $index] connect $leaf
      lappend nets $leaf
    }
  }
  set names [lmap net $nets { $net getName }]
  set_cts_config -skip_nets $names
  puts "partition trunk: [join $names {, }]"
  return $names
}

# The tree builder lines the registers up with the latest of the partitions' own clock tree paths, which
# clocks the top about 65 ps after the partitions' mean. Buffers after each leaf of the trunk delay the
# partition by clock_partition_delay, which centres the two levels on each other. Setup repair then sees
# the responses lose as much as the requests gain.
proc delay_partition_clocks {} {
  foreach inst [partitions] {
    set pin [get_pins [$inst getName]/$::partition_clock_pin]
    lassign [pin_location [$inst findITerm $::partition_clock_pin]] x y
    estimate_parasitics -placement
    set start [get_property $pin arrival_max_rise]
    set count 0
    set step 0.0
    while {[get_property $pin arrival_max_rise] - $start + $step / 2 < $::clock_partition_delay} {
      set before [get_property $pin arrival_max_rise]
      set name clock_delay_[$inst getName]_$count
      insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list [get_full_name $pin]] \
        -buffer_name $name -net_name ${name}_net -location [list [microns $x] [expr {[microns $y] + $::clock_trunk_leaf_height}]]
      estimate_parasitics -placement
      set step [expr {[get_property $pin arrival_max_rise] - $before}]
      incr count
    }
    puts [format "%s clock delayed %.1f ps by %d buffers" [$inst getName] [expr {[get_property $pin arrival_max_rise] - $start}] $count]
  }
}

# The tree builder's root buffer, which drives the trunk root and the registers' tree, goes in the row
# nearest the clock port with its input pin below the port's, and is locked there, so that legalization
# moves the cells it lands on. Left where the builder put it, it once stood 21 um down the core, which
# made the trunk 23 ps later and its route to the east branch 8 ps longer than to the west (skew over both
# levels 109 ps). Placed at the nearest free place instead, its input stood 1.1 um to the side of the port,
# and the router joined the two on M4, off the trunk layers.
proc place_tree_root {} {
  set bterm [[block] findBTerm $::clock_port]
  set loads [lsearch -all -inline -not [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
  if {[llength $loads] != 1} {
    error "the clock port drives [llength $loads] pins, not the tree's root buffer alone"
  }
  set input [lindex $loads 0]
  set inst [$input getInst]
  lassign [pin_location [lindex [$bterm getBPins] 0]] port_x port_y
  set site [dbu $::site_width]
  set nearest ""
  foreach row [placement_rows] {
    lassign $row row_y row_left row_right row_orient
    if {$nearest eq "" || abs($row_y - $port_y) < abs([lindex $nearest 0] - $port_y)} {
      set nearest $row
    }
  }
  lassign $nearest row_y row_left row_right row_orient
  lassign [$inst getLocation] inst_x inst_y
  $inst setOrient $row_orient
  set offset [expr {[lindex [pin_location $input] 0] - [lindex [$inst getLocation] 0]}]
  set place_x [expr {$row_left + round(double($port_x - $offset - $row_left) / $site) * $site}]
  if {$place_x < $row_left || $place_x + [[$inst getMaster] getWidth] > $row_right} {
    error "the clock port lies beyond the rows' ends"
  }
  $inst setLocation $place_x $row_y
  $inst setPlacementStatus LOCKED
  puts [format "tree root %s moved from (%.2f, %.2f) to (%.2f, %.2f), its input %.3f um from the port's x" [$inst getName] \
    [microns $inst_x] [microns $inst_y] [microns $place_x] [microns $row_y] [microns [expr {abs([lindex [pin_location $input] 0] - $port_x)}]]]
}
