source [file dirname [info script]]/../flow/common/load.tcl
source [file dirname [info script]]/../flow/common/scan.tcl

# one corner at a time, as sign-off times hold
set stage $env(HOLD_STAGE)
foreach lib $env(HOLD_LIBERTY) {
  read_liberty $lib
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the pins that a hold buffer delays, through later buffers and inverters
proc hold_endpoints {inst} {
  set endpoints {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    set net [output_of $cell]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend endpoints "output port"
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$load getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[is_hold_buffer $load] || [regexp {^(BUF|INV)} $master]} {
        lappend pending $load
      } elseif {[[$load getMaster] isBlock]} {
        lappend endpoints "macro input"
      } elseif {[is_flop $load] && $pin in {SI D}} {
        lappend endpoints "flop $pin"
      } else {
        lappend endpoints "logic input"
      }
    }
  }
  return [lsort -unique $endpoints]
}

# the flop that launches a scan hop, the hold buffers on the way, and any other buffers
proc scan_hop {inst} {
  set net [[$inst findITerm SI] getNet]
  set holds 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set cell [driver $net]
    if {$cell eq "NULL"} {
      break
    }
    if {[is_flop $cell]} {
      return [list $cell $holds]
    }
    if {[is_hold_buffer $cell]} {
      incr holds
    }
    if {[$cell findITerm A] eq "NULL"} {
      return [list partition $holds]
    }
    set net [[$cell findITerm A] getNet]
  }
  return [list port $holds]
}

proc late_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc group_name {branch} {
  regsub -all {\\\[[0-9]+\\\]} $branch {[*]} group
  return $group
}

proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [format "median %5.1f, 10%% %5.1f, 90%% %5.1f, max %5.1f ps" [lindex $sorted [expr {$count / 2}]] \
    [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
}

# hold buffers by the pins they delay
set classes {}
set total 0
foreach inst [[block] getInsts] {
  if {[is_hold_buffer $inst]} {
    dict incr classes [join [hold_endpoints $inst] " and "]
    incr total
  }
}

# scan hops by the clock branches at their ends
set hops {}
set skews {}
set groups {}
foreach inst [[block] getInsts] {
  if {![is_flop $inst] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [scan_hop $inst] launch holds
  if {$launch eq "port"} {
    set kind "from the scan input port"
  } elseif {$launch eq "partition"} {
    set kind "from a partition's scan output"
  } else {
    set from [clock_branch $launch]
    set to [clock_branch $inst]
    set kind [expr {$from eq $to ? "inside one branch" : "between branches"}]
    set skew [expr {[late_arrival $inst] - [late_arrival $launch]}]
    dict lappend skews $kind $skew
    if {$from ne $to} {
      dict lappend groups "[group_name $from] -> [group_name $to]" $holds
    }
  }
  dict incr hops "$kind: hops"
  if {$holds} {
    dict incr hops "$kind: hops with hold buffers"
    dict incr hops "$kind: hold buffers" $holds
  }
}

set file [open $env(HOLD_OUT) w]
puts $file "$stage, [file tail [lindex $env(HOLD_LIBERTY) 0]] and its kin, parasitics $parasitics"
puts $file "\nhold buffers: $total"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts $file [format "%8d  %s" $count $kind]
}
puts $file "\nscan hops"
foreach key [lsort [dict keys $hops]] {
  puts $file [format "%8d  %s" [dict get $hops $key] $key]
}
puts $file "\ncapture clock minus launch clock, late arrivals"
dict for {kind values} $skews {
  puts $file [format "  %-18s %s" $kind [spread $values]]
}
puts $file "\nhops between branches, by gate array (launch -> capture): hops, hops with hold buffers"
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set buffered [llength [lsearch -all -not -exact $values 0]]
  puts $file [format "%8d %6d  %s" [llength $values] $buffered $group]
}
close $file
puts "wrote $env(HOLD_OUT)"
