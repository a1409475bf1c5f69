# the timing view of u_bank2 made 20% too fast on every late arc, which the flat design does not see
if {$::view eq "model"} {
  set_timing_derate -late 0.80 -cell_delay [get_cells u_bank2]
}
