# place and route: laypnr runs the steps of OpenROAD-flow-scripts
export OPENROAD_EXE := /usr/local/bin/laypnr

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 4
FLOW_TOOL_ARGS = NUM_CORES=$(FLOW_THREADS)

# laypnr's warnings for a constraint whose object list matched nothing, which ci-flow
# treats as errors
FLOW_NO_MATCH := STA-0349 STA-0351 STA-0354 STA-0355 STA-0361 STA-0363 STA-0366 \
  STA-0471 STA-0472 STA-0473
