# laypnr's own check of the notch check's wiring: nets left open or broken by metal alone
proc open_nets {} {
  return [check_wiring]
}
