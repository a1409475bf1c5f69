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

proc fetch_port_pins {port} {
  set names {}
  foreach {bus width} $::fetch_buses {
    for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

proc edge_span {edge from to} {
  return "$edge:[format %.3f $from]-[format %.3f $to]"
}

set middle [expr {$die_width / 2}]
set quarter [expr {$die_width / 4}]

# fetch ports at the middle of their cores' quarters, 0 to 3 north and 4 to 7 south, west to east
for {set port 0} {$port < 8} {incr port} {
  set centre [expr {($port % 4 + 0.5) * $quarter}]
  set edge [expr {$port < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names [fetch_port_pins $port] \
    -region [edge_span $edge [expr {$centre - $fetch_group_width / 2}] [expr {$centre + $fetch_group_width / 2}]]
}

# fill port, AHB-Lite and the fabric clock on the east edge, below the macros
set east_top [expr {[microns [[[instance_of $replay_macro] getBBox] yMin]] - 4}]
set_io_pin_constraint -pin_names [ports_like {l2_* ahb_* fab_clk fab_rst_n}] -region [edge_span right 4 $east_top]

# scan and test on the west edge
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] \
  -region [edge_span left [expr {$die_height / 2 - 10}] [expr {$die_height / 2 + 10}]]

# clock and reset at the middle of the north edge, where the trunk starts
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name $reset_port -layer $pin_layer_vertical -location [list [expr {$middle + 2}] $die_height] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
