# layer ranges of the long buses, kept by routing and repair, and by the nets behind new repeaters
dict for {layers names} $::long_bus_nets {
  set_net_routing -layers $layers {*}$names
}
