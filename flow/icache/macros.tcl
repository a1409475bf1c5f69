proc instance_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# M4 pins of the macros lie on the track grid when the macro's y is a multiple of the M4 pitch
proc on_m4_grid {y} {
  set pitch 0.048
  return [expr {floor($y / $pitch + 1e-6) * $pitch}]
}

lassign [core_box] core_left core_bottom core_right core_top

# partitions in a row, west to east
foreach {name origin} $partition_origins {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
}

# walk cache in the north-east corner and the replay queue below it, both against the east core edge
set walk [instance_of $walk_macro]
set walk_width [microns [[$walk getMaster] getWidth]]
set walk_height [microns [[$walk getMaster] getHeight]]
set walk_y [on_m4_grid [expr {$core_top - $walk_height}]]
place_macro -macro_name [$walk getName] -location [list [expr {$core_right - $walk_width}] $walk_y] -orientation R0 -exact

set replay [instance_of $replay_macro]
set replay_width [microns [[$replay getMaster] getWidth]]
set replay_height [microns [[$replay getMaster] getHeight]]
set replay_y [on_m4_grid [expr {$walk_y - $macro_gap - $replay_height}]]
place_macro -macro_name [$replay getName] -location [list [expr {$core_right - $replay_width}] $replay_y] -orientation R0 -exact

