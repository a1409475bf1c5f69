# instances by the hierarchy in their names, whose brackets the database escapes
proc insts_under {prefixes} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match TIE* [$master getName]]}]
}

# logic that feeds the given registers and nothing else
# Synthesis names registers by their hierarchy but not the gates between them, so a unit's gates are
# found from its registers.
proc exclusive_cone {registers} {
  set cone [dict create]
  foreach inst $registers {
    dict set cone $inst 1
  }
  set queue $registers
  set cells {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [dict exists $cone $driver] || [is_boundary $driver]} {
        continue
      }
      set exclusive 1
      foreach other [$net getITerms] {
        if {[$other getInst] ne $driver && ![dict exists $cone [$other getInst]]} {
          set exclusive 0
          break
        }
      }
      if {$exclusive} {
        dict set cone $driver 1
        lappend cells $driver
        lappend queue $driver
      }
    }
  }
  return $cells
}

# registers of a unit with the logic that feeds them alone
proc unit_cells {prefixes} {
  set registers [insts_under $prefixes]
  return [concat $registers [exclusive_cone $registers]]
}

proc add_region {name boxes insts} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-12s %5d cells in %s" $name [llength $insts] $boxes]
}

lassign [core_box] core_left core_bottom core_right core_top
set partitions [lmap name [dict keys $partition_origins] { [block] findInst $name }]
set boxes [lmap inst $partitions { lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] { microns $value } }]
set row_low [expr {[lindex $boxes 0 1] - $row_halo_y}]
set row_high [expr {[lindex $boxes 0 3] + $row_halo_y}]

# request buffers, allocator, crossbar and the reset synchronizer in the north band beside the centre
# channel, next to the banks' request pins
# The allocation loop runs from the buffers through the allocator to the crossbar and back to the
# buffers in one cycle, so all eight buffers stay with it. Split between the bands, the loop crossed
# the partition row three times.
set centre [expr {([lindex $boxes 1 2] + [lindex $boxes 2 0]) / 2}]
add_region centre [list [list [expr {$centre - $centre_half_width}] $row_high [expr {$centre + $centre_half_width}] $core_top]] \
  [unit_cells {u_request.g_port[ u_request.u_allocator. u_request.u_crossbar. u_gpu_reset.}]

# each port stage and its response mux beside the port's pins
set quarter [expr {$die_width / 4}]
for {set port 0} {$port < 8} {incr port} {
  set middle [expr {($port % 4 + 0.5) * $quarter}]
  set left [expr {$middle - $port_stage_width / 2}]
  set right [expr {$middle + $port_stage_width / 2}]
  if {$port < 4} {
    set box [list $left [expr {$core_top - $port_stage_depth}] $right $core_top]
  } else {
    set box [list $left $core_bottom $right [expr {$core_bottom + $port_stage_depth}]]
  }
  add_region port$port [list $box] [unit_cells [list "u_request.g_response\[$port\]."]]
}

# translation, fill unit, control and the fabric reset at the east end, with the two macros
add_region east [list [list [expr {[lindex $boxes end 2] + $east_margin}] $core_bottom $core_right $core_top]] \
  [unit_cells {u_translation. u_fill. u_control. u_fab_reset.}]

# each bank's reset register beside its pin
foreach inst $partitions {
  set net [[$inst findITerm bank_rst] getNet]
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else { continue } }]
  set pin_box [[[$inst findITerm bank_rst] getMTerm] getBBox]
  set pin_x [microns [expr {[lindex [$inst getLocation] 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  add_region [$inst getName]_reset [list [list [expr {$pin_x - 8}] $row_high [expr {$pin_x + 8}] [expr {$row_high + 8}]]] $drivers
}

# The regions guide the first global placement only. Buffers that the placer adds join their driver's
# region and can be held at its edge, so the regions are dropped before repair and legalization.
proc release_guides {} {
  foreach region [[block] getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "released the placement regions"
}
