# trunk layers on the nets into the partitions' clock pins
set_net_routing -layers $::clock_trunk_layers {*}$::partition_clock_net_names
