add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The notch carries a routing obstruction on every layer, so every strap below stops at
# its edges and the grid covers the L alone. TopMetal2 belongs to the chip: no ring, no strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# rails and straps
# Metal5 runs along the rails, so its straps lie between two rails, where the rails' stacks up
# to TopMetal1 pass them by. Above 1.4 um a Metal5 wire needs two cuts a via, which these
# stacks lack, hence 1.2 um.
add_pdn_stripe -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -layer Metal5 -width 1.2 -spacing 2.58 -pitch 75.6 -offset 1.29
add_pdn_stripe -layer TopMetal1 -width 3.2 -spacing 3.0 -pitch 75.6 -offset 13.6

# vias
add_pdn_connect -layers {Metal1 TopMetal1}
add_pdn_connect -layers {Metal5 TopMetal1}
