# Taps at 25 um keep every cell well within 30 um of one; rows that start at the notch get
# their end caps there too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
