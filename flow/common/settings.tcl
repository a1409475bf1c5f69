# kit
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_row_length 6.0
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set scan_flops {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set clock_wire_layer M5
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# yield rules, the same in every level
# Reserved tracks are counted from the die's first track, so a level that is placed at an offset
# gives its shift in tracks as reserved_m6_shift and reserved_m7_shift.
set reserved_m6_every 5
set reserved_m6_phase 0
set reserved_m7_every 4
set reserved_m7_phase 0
set pad_min_signal_pins 5
set pad_sites 1
set clock_trunk_layers M5-M6
set clock_join_near 0.8
set clock_join_far 4.0
set clock_join_reach 3.0
# a trunk wire off the trunk layers is allowed within this distance of a pin of its net (DFM rule on trunk layers)
set clock_pin_access 1.0
