add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The notch carries a routing obstruction on every layer, so every strap below stops at
# its edges and the grid covers the L alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails and straps
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# supply mesh, power only
# Each M8 strap is centred in a gap between two pairs of M6 straps, so that the stacks from
# M5 pass M6 clear of both nets. Offsets count to the centre of the first strap.
add_pdn_stripe -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.405
add_pdn_stripe -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.405

# vias
# M6 and M8 run the same way, so the mesh reaches down by stacks from M8 to the M5 straps.
# Default via arrays on V6 to V8 break the kit's cut spacing, hence the cut pitch of 0.114 um.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114
