# swap flops for scan flops
# The new cell keeps the instance name, place and connections, so register names still pair with the RTL.
proc swap_scan_flops {} {
  set block [block]
  set enable [$block findNet $::scan_enable]
  set swaps [dict create {*}$::scan_flops]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $swaps $name]} {
      continue
    }
    set master [[ord::get_db] findMaster [dict get $swaps $name]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "swapped $swapped flops for scan flops"
}

proc scan_cells {} {
  set masters [dict values [dict create {*}$::scan_flops]]
  set cells {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order points {item x y} as a snake over horizontal bands that starts and ends on the west side
proc snake_order {points bands} {
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set low [lindex $ys 0]
  set span [expr {max(1, [lindex $ys end] - $low + 1)}]
  set rows [lrepeat $bands {}]
  foreach point $points {
    lassign $point item x y
    set band [expr {min($bands - 1, ($y - $low) * $bands / $span)}]
    lset rows $band end+1 [list $x $item]
  }

  set order {}
  for {set band [expr {$bands - 1}]} {$band >= 0} {incr band -1} {
    set row [lsort -integer -index 0 [lindex $rows $band]]
    if {($bands - 1 - $band) % 2} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

# A chain may not end on the first stage of a synchronizer, whose output must feed its second stage only.
proc keep_end_off_synchronizer {chain} {
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $::scan_no_end_pattern [[lindex $chain $last] getName]]} {
      break
    }
  }
  if {$last == [llength $chain] - 1} {
    return $chain
  }
  set tail [lrange $chain $last+1 end]
  return [concat [lrange $chain 0 $last-1] $tail [list [lindex $chain $last]]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc hop_length {from to} {
  lassign [cell_centre $from] x1 y1
  lassign [cell_centre $to] x2 y2
  return [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# A long hop gets a buffer beside the flop that drives it, so the chain wire never loads a functional net.
proc hop_buffer {driver net name} {
  set block [block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_hop_buffer] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $output
}

# the clock port that a flop takes its clock from, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [$inst getName]"
}

# A chain that passes through a partition lists it as the element "partition" in its order, and its
# pair of partition pins as passage.
proc stitch_chain {chain order {passage {}}} {
  set block [block]
  set source [port_net "$::scan_in_port\[$chain\]"]
  set previous ""
  set buffers 0
  set flops {}
  foreach inst $order {
    if {$inst eq "partition"} {
      lassign $passage partition inner
      if {$previous ne ""} {
        set source [hop_buffer $previous $source "scan_hop_${chain}_$buffers"]
        incr buffers
      }
      [$partition findITerm "$::scan_in_port\[$inner\]"] connect $source
      set output [$partition findITerm "$::scan_out_port\[$inner\]"]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_partition$chain"]
      }
      set source [$output getNet]
      set previous ""
      continue
    }
    if {$previous ne "" && [hop_length $previous $inst] > $::scan_hop_limit} {
      set source [hop_buffer $previous $source "scan_hop_${chain}_$buffers"]
      incr buffers
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $source
    }
    set previous $inst
    lappend flops $inst
  }

  set bterm [$block findBTerm "$::scan_out_port\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $source
  remove_tie $tied
  set through [expr {[llength $passage] ? " through [[lindex $passage 0] getName] chain [lindex $passage 1]," : ""}]
  puts "scan chain $chain: [llength $flops] flops,$through $buffers hop buffers, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# partitions that chains pass through, west to east
proc chain_partitions {} {
  if {![info exists ::scan_partition_chains]} {
    return {}
  }
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# chain k of a level with partitions passes through chain k % n of partition k / n
proc partition_passage {chain} {
  set partitions [chain_partitions]
  if {![llength $partitions] || $chain >= [llength $partitions] * $::scan_partition_chains} {
    return {}
  }
  return [list [lindex $partitions [expr {$chain / $::scan_partition_chains}]] [expr {$chain % $::scan_partition_chains}]]
}

# the clock gate whose output clocks a flop, or the clock port for a flop on the ungated tree
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [clock_source $inst]
}

# cut cells into equal parts from the north down, a clock branch at a time, so that only the branch
# at a cut is shared by two chains
proc cut_branches {cells parts} {
  set branches {}
  foreach cell $cells {
    dict lappend branches [clock_branch $cell] [list $cell {*}[cell_centre $cell]]
  }
  set entries {}
  dict for {branch members} $branches {
    set middle [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    foreach member $members {
      lappend entries [list [lindex $member 0] $middle [lindex $member 2]]
    }
  }
  set sorted [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $entries]]
  set count [llength $sorted]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lmap entry [lrange $sorted $first $last] { lindex $entry 0 }]
  }
  return $result
}

# shorten a path of {cell x y} by reversing any stretch whose ends join better the other way round,
# keeping its first cell in place
proc untangle {path} {
  set count [llength $path]
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    for {set i 1} {$i < $count - 1} {incr i} {
      lassign [lindex $path $i-1] - ax ay
      lassign [lindex $path $i] - bx by
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $path $j] - cx cy
        set before [expr {abs($ax - $bx) + abs($ay - $by)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$j + 1 < $count} {
          lassign [lindex $path $j+1] - dx dy
          set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
          set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$after < $before} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          lassign [lindex $path $i] - bx by
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return $path
}

# Hops between clock branches lose the common path of the tree, and the early and late derates on the
# uncommon part cost them 10 to 20 ps of hold, so each took a hold buffer. The branches are taken one at
# a time, and the flops of each branch in nearest-neighbour order from where the previous branch ended,
# then untangled.
proc clock_branches {cells} {
  set branches {}
  foreach cell $cells {
    dict lappend branches [clock_branch $cell] [list $cell {*}[cell_centre $cell]]
  }
  return $branches
}

proc branch_centres {branches} {
  set centres {}
  dict for {branch members} $branches {
    set count [llength $members]
    lappend centres [list $branch [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]]
  }
  return $centres
}

# flops of the branches in the order given, each branch from the end of the one before
proc branch_path {branches order x y} {
  set result {}
  foreach branch $order {
    set left [dict get $branches $branch]
    if {$y eq ""} {
      lassign [lindex $left 0] - x y
    }
    set path {}
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend path [lindex $left $best]
      lassign [lindex $left $best] - x y
      set left [lreplace $left $best $best]
    }
    set path [untangle $path]
    lassign [lindex $path end] - x y
    lappend result {*}[lmap member $path { lindex $member 0 }]
  }
  return $result
}

# branches as a snake over their centres
proc branch_order {cells} {
  set branches [clock_branches $cells]
  set centres [branch_centres $branches]
  set bands [expr {2 * max(1, round(sqrt([llength $centres]) / 4.0))}]
  set first [lsearch -inline -exact -index 0 $centres [lindex [snake_order $centres $bands] 0]]
  return [branch_path $branches [snake_order $centres $bands] [[[block] getCoreArea] xMin] [lindex $first 2]]
}

# Chains through partitions take whole branches, dealt in the order of their centres along a loop, each
# to the chain with the fewest flops so far. The loop runs over the north half from west to east and the
# south half back, in columns that alternate in direction, so that it starts and ends at the west edge.
proc loop_key {item x y middle width} {
  set column [expr {$x / $width}]
  if {$y >= $middle} {
    return [list $item 0 $column [expr {$column % 2 ? $y : -$y}]]
  }
  return [list $item 1 [expr {-$column}] [expr {$column % 2 ? -$y : $y}]]
}

proc loop_sort {keyed} {
  return [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]
}

# A branch larger than half a chain's share, such as the ungated tree, is cut into pieces along the loop,
# so that the chains stay even.
proc loop_branch_members {cells column_width chains} {
  set core [[block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set width [dbu $column_width]
  set limit [expr {max(1, [llength $cells] / $chains / 2)}]
  set branches {}
  dict for {branch members} [clock_branches $cells] {
    if {[llength $members] <= $limit} {
      dict set branches $branch $members
      continue
    }
    set keyed [loop_sort [lmap member $members { loop_key $member {*}[lrange $member 1 2] $middle $width }]]
    set piece 0
    for {set first 0} {$first < [llength $keyed]} {incr first $limit} {
      dict set branches $branch/$piece [lmap entry [lrange $keyed $first [expr {$first + $limit - 1}]] { lindex $entry 0 }]
      incr piece
    }
  }
  set keyed [loop_sort [lmap centre [branch_centres $branches] { loop_key {*}$centre $middle $width }]]

  set counts [lrepeat $chains 0]
  set orders [lrepeat $chains {}]
  foreach entry $keyed {
    set branch [lindex $entry 0]
    set least 0
    for {set chain 1} {$chain < $chains} {incr chain} {
      if {[lindex $counts $chain] < [lindex $counts $least]} {
        set least $chain
      }
    }
    lset counts $least [expr {[lindex $counts $least] + [llength [dict get $branches $branch]]}]
    lset orders $least end+1 $branch
  }
  set start_x [$core xMin]
  set start_y [$core yMax]
  return [lmap order $orders { branch_path $branches $order $start_x $start_y }]
}

# stitch chains by place
# Each chain holds the flops of one clock, as scan_chain_clocks lists. The flops of a clock are cut
# into its chains from the north down, branch by branch of the clock tree, and each chain runs as a snake
# over its branches that starts and ends on the west side. SDFH has QN only, so the data inverts at every
# stage.
# Chains that pass through partitions share one loop over the whole level instead, dealt out branch by
# branch, and each enters its partition where the north leg of the loop passes the partition's scan pins.
# Every such chain then starts and ends at the west edge, where the scan ports are.
proc stitch_scan_chains {} {
  set domains {}
  foreach cell [scan_cells] {
    dict lappend domains [clock_source $cell] $cell
  }
  foreach clock [dict keys $domains] {
    if {$clock ni $::scan_chain_clocks} {
      error "[llength [dict get $domains $clock]] scan flops on $clock, which no chain takes"
    }
  }

  foreach clock [lsort -unique $::scan_chain_clocks] {
    set chains [lsearch -all -exact $::scan_chain_clocks $clock]
    set cells [dict get $domains $clock]
    set passages [lmap chain $chains { partition_passage $chain }]
    if {{} in $passages} {
      foreach chain $chains members [cut_branches $cells [llength $chains]] {
        stitch_chain $chain [keep_end_off_synchronizer [branch_order $members]]
      }
      continue
    }

    set members [loop_branch_members $cells $::scan_hop_limit [llength $chains]]
    set middle [expr {([[[block] getCoreArea] yMin] + [[[block] getCoreArea] yMax]) / 2}]
    foreach chain $chains order $members passage $passages {
      set order [keep_end_off_synchronizer $order]
      set entry [[[lindex $passage 0] getBBox] xMin]
      set before 0
      foreach cell $order {
        lassign [cell_centre $cell] x y
        if {$y < $middle || $x >= $entry} {
          break
        }
        incr before
      }
      stitch_chain $chain [linsert $order $before partition] $passage
    }
  }
}

# drop the tie cell, and the buffers behind it, that held a scan output low in the RTL
proc remove_tie {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![string match TIE* [[$inst getMaster] getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_tie $input
  }
}
