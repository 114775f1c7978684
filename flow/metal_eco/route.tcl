read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  read_lef $lef
}
read_def $::env(METAL_ECO_SCRATCH)

# Every net but those to route is special here, so that the router neither moves nor
# rips up its wiring. The router's own antenna cure is left out, since it adds cells.
lassign [split $::env(METAL_ECO_LAYERS) -] bottom top
set_routing_layers -signal $bottom-$top
global_route -allow_congestion -verbose
detailed_route -no_timing -skip_antennas -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(METAL_ECO_DRC) -verbose 1
write_def $::env(METAL_ECO_ROUTED)
