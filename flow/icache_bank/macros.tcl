proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}

# M4 pins of the macros lie on the track grid when the macro's y is a multiple of the M4 pitch
proc on_m4_grid {y} {
  set pitch 0.048
  return [expr {floor($y / $pitch + 1e-6) * $pitch}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

lassign [core_box] core_left core_bottom core_right core_top

# data macros against the west and east edges, flush with the south edge, pins facing inward
lassign [macros_of $data_macro] west east
set data_width [microns [[$west getMaster] getWidth]]
set data_height [microns [[$west getMaster] getHeight]]
set data_y [expr {[on_m4_grid $core_bottom] + 0.048}]
place_at $west $core_left $data_y MY
place_at $east [expr {$core_right - $data_width}] $data_y R0

# tag macros at the centre of the north edge, in two pairs whose pins face a shared channel
set tags [macros_of $tag_macro]
set tag_width [microns [[[lindex $tags 0] getMaster] getWidth]]
set tag_height [microns [[[lindex $tags 0] getMaster] getHeight]]
set row_width [expr {4 * $tag_width + 2 * $tag_channel}]
set tag_x [expr {round(($die_width - $row_width) / 2 * 1000) / 1000.0}]
set tag_y [on_m4_grid [expr {$core_top - $tag_top_margin - $tag_height}]]
foreach inst $tags orient {MY R0 MY R0} offset [list 0 [expr {$tag_width + $tag_channel}] \
    [expr {2 * $tag_width + $tag_channel}] [expr {3 * $tag_width + 2 * $tag_channel}]] {
  place_at $inst [expr {$tag_x + $offset}] $tag_y $orient
}
