# place and route: laypnr runs the steps of OpenROAD-flow-scripts
export OPENROAD_EXE := /usr/local/bin/laypnr

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 4

# laypnr's own bounds on the clock trees, which its tree builder takes beside OpenROAD's
# options (CTS_ARGS in flow/KIT/config.mk). Without a skew bound it spends skew on timing,
# and moves the port registers off the mean arrival. The slew aims are at the slow corner,
# under the limits at the typical one (60 ps and 150 ps).
CTS_LIMITS_asap7 := -max_skew 30 -max_slew 50
CTS_LIMITS_sg13g2 := -max_skew 0.2 -max_slew 0.14

flow_tool_args = NUM_CORES=$(FLOW_THREADS) "CTS_LIMITS=$(CTS_LIMITS_$(KIT_$(1)))"

# laypnr's warnings for a constraint whose object list matched nothing, which ci-flow
# treats as errors
FLOW_NO_MATCH := STA-0349 STA-0351 STA-0354 STA-0355 STA-0361 STA-0363 STA-0366 \
  STA-0471 STA-0472 STA-0473
