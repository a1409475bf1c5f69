add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the M5 bulk
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch \
  -offset $strap_m5_offset -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros take their supply from the M5 straps that cross their M4 pins
# The tag macros are narrower than the strap pitch, so each gets straps of its own to spread its current
# over all of its pin stripes. Their pitch leaves a third of the M5 tracks over the macros to the request
# wires from the pins above.
define_pdn_grid -name data_macros -macro -cells $data_macro -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid data_macros -layers {M4 M5}
define_pdn_grid -name tag_macros -macro -cells $tag_macro -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid tag_macros -layer M5 -width $tag_strap_width -spacing $tag_strap_spacing -pitch $tag_strap_pitch \
  -offset $tag_strap_offset -snap_to_grid
add_pdn_connect -grid tag_macros -layers {M4 M5}

pdngen

# M6 in groups of four minimum-width wires (VDD VSS VDD VSS) on the free tracks after a reserved one
# A wider strap would need 0.072 um to a later wire on a reserved track, which no gap between two of them
# leaves. The groups are the level's supply pins.
add_strap_groups M6 M5 VIA56 {VDD VSS VDD VSS} $strap_m6_group_pitch \
  $reserved_m6_every $reserved_m6_phase $reserved_m6_shift
