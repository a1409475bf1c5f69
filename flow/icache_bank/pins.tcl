proc ports_like {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc edge_span {edge from to} {
  return "$edge:[format %.3f $from]-[format %.3f $to]"
}

set middle [expr {$die_width / 2}]

# north edge: request and clock at the centre, responses to the west, slots, misses and
# invalidation to the east
# The side groups stop short of the tag row (x 48.5 to 80.8 um). Reaching 3 um over it, they met the
# request pins' wires where these turn at the row's corners, and global routing overflowed there.
set_io_pin_constraint -pin_names [ports_like {req_* bank_rst}] -region [edge_span top [expr {$middle - 12}] [expr {$middle + 12}]]
set_io_pin_constraint -pin_names [ports_like {rsp_n_*}] -region [edge_span top 4 [expr {$middle - 17}]]
set_io_pin_constraint -pin_names [ports_like {slot_* miss_* xlat_* inv_*}] -region [edge_span top [expr {$middle + 18}] [expr {$die_width - 4}]]

# south edge: responses and fill beats
set_io_pin_constraint -pin_names [ports_like {rsp_s_*}] -region [edge_span bottom 4 [expr {$middle - 1}]]
set_io_pin_constraint -pin_names [ports_like {fill_*}] -region [edge_span bottom [expr {$middle + 1}] [expr {$die_width - 4}]]

# scan on the west edge, above the west data macro
set_io_pin_constraint -pin_names [ports_like {scan_*}] -region [edge_span left [expr {$die_height - 8}] [expr {$die_height - 2}]]

# the clock in the middle of the north edge, where the top's trunk ends
place_pin -pin_name gpu_clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
