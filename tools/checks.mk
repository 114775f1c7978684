# project checks that run Poppy (doc/checks.rst)
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_POPPY = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

# A run passes only on exit 0 together with its PASS line; a run without a verdict line fails.
checks_verdict = grep -q -E '^$(2) (PASS|FAIL)' $(1) \
  || { tail -20 $(1); echo "$(2) FAIL: no verdict in $(1)"; exit 1; }

# defines and clock periods of a build's RTL runs, from its design description as sign-off reads it
checks_defines = $(addprefix +define+,$(or $(call design_defines,$(1)),$(error designs/pum_$(1).json gives no defines)))
design_period_ns = $(or $(shell python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == sys.argv[2]))' designs/pum_$(1).json $(2)),\
  $(error designs/pum_$(1).json gives no period for $(2)))

.PHONY: xcheck xcheck-fault $(addprefix scan-sim-,$(BUILDS)) $(addprefix scan-sim-fault-,$(BUILDS)) \
  gating-check gating-check-fault cut-check-fault

# four-state reset check
# The RTL runs from x at the clocks of each build, busy and idle, with both resets at their
# minimum lengths.
XCHECK_SEED ?= 1
XCHECK_BUILDS := $(BUILDS)
XCHECK_TRAFFIC := busy idle
XCHECK_FAULT := tests/cases/faults/xcheck_valid_reset.patch

define xcheck_runs
mkdir -p $(2); \
failed=0; \
$(foreach build,$(XCHECK_BUILDS),for traffic in $(XCHECK_TRAFFIC); do \
    log=$(2)/$${traffic}_clk$(call design_period_ns,$(build),clk).log; \
    $(CHECKS_POPPY) $(call checks_defines,$(build)) -f $(1) tb/pum_reset_x_tb.sv --top pum_reset_x_tb \
      --seed $(XCHECK_SEED) +clk_ns=$(call design_period_ns,$(build),clk) +pclk_ns=$(call design_period_ns,$(build),pclk) \
      +traffic=$$traffic > $$log 2>&1 || failed=1; \
    awk '/^ERROR/ && ++errors > 3 { next } /^(ERROR|xcheck)/' $$log; \
    grep -q '^xcheck PASS' $$log || failed=1; \
    $(call checks_verdict,$$log,xcheck) || failed=1; \
  done; ) \
test $$failed -eq 0
endef

xcheck:
	@$(call xcheck_runs,rtl/files.f,$(CHECKS_DIR)/xcheck)

# the same runs on a copy of the RTL in which tower_out_valid has lost its reset
xcheck-fault:
	@rm -rf $(CHECKS_DIR)/xcheck_fault
	@mkdir -p $(CHECKS_DIR)/xcheck_fault
	@cp -r rtl $(CHECKS_DIR)/xcheck_fault/rtl
	@patch -s -p1 -d $(CHECKS_DIR)/xcheck_fault < $(XCHECK_FAULT)
	@sed 's:^rtl/:$(CHECKS_DIR)/xcheck_fault/rtl/:' rtl/files.f > $(CHECKS_DIR)/xcheck_fault/files.f
	@if ( $(call xcheck_runs,$(CHECKS_DIR)/xcheck_fault/files.f,$(CHECKS_DIR)/xcheck_fault) ); then \
	  echo "xcheck-fault FAIL: xcheck passed on $(XCHECK_FAULT)"; exit 1; fi
	@echo "xcheck-fault PASS: xcheck failed on $(XCHECK_FAULT)"

# clock gating at every gated register: the bench's run clock_gating with the register
# checks of tb/pum_gating_checks.sv bound in, on the RTL of each build at its clocks, and the
# runs that write and read every register, step the saturation counter by more than one and
# take the reset bypass, with the same checks (the bench judges each gate's three kinds of
# edge in clock_gating alone)
GATING_BUILDS := $(BUILDS)
GATING_TESTS := clock_gating registers:mask_window saturation:mask_saturation test_mode
GATING_FAULTS := $(addprefix tests/cases/faults/,gating_test_enable.patch gating_access_open.patch \
  gating_access_test_enable.patch gating_saturation_term.patch)

define gating_runs
mkdir -p $(2); \
failed=0; \
$(foreach build,$(GATING_BUILDS),for run in $(GATING_TESTS); do \
    log=$(2)/$${run%%:*}_clk$(call design_period_ns,$(build),clk).log; \
    then=$$(echo $$run | sed -n 's/^[^:]*:/+then=/p'); \
    $(CHECKS_POPPY) $(call checks_defines,$(build)) -f $(1) $(addprefix tb/,pum_tb_model.sv pum_tb.sv pum_gating_checks.sv) \
      --top pum_tb --timescale 1ns/1ps --seed 1 +test=$${run%%:*} $$then \
      +period_ns=$(call design_period_ns,$(build),clk) +pclk_ns=$(call design_period_ns,$(build),pclk) \
      > $$log 2>&1 || failed=1; \
    awk '/^ERROR/ && ++errors > 3 { next } /^(ERROR|clock gating|BENCH)/' $$log; \
    grep -q '^BENCH PASS' $$log || failed=1; \
    $(call checks_verdict,$$log,BENCH) || failed=1; \
  done; ) \
test $$failed -eq 0
endef

gating-check:
	@$(call gating_runs,rtl/files.f,$(CHECKS_DIR)/gating)

# the same runs on copies of the RTL, each with one broken gate, every one of which must fail
gating-check-fault:
	@for fault in $(GATING_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  rm -rf $(CHECKS_DIR)/gating_fault/$$name; \
	  mkdir -p $(CHECKS_DIR)/gating_fault/$$name; \
	  cp -r rtl $(CHECKS_DIR)/gating_fault/$$name/rtl; \
	  patch -s -p1 -d $(CHECKS_DIR)/gating_fault/$$name < $$fault || exit 1; \
	  sed "s:^rtl/:$(CHECKS_DIR)/gating_fault/$$name/rtl/:" rtl/files.f > $(CHECKS_DIR)/gating_fault/$$name/files.f; \
	  if ( $(call gating_runs,$(CHECKS_DIR)/gating_fault/$$name/files.f,$(CHECKS_DIR)/gating_fault/$$name) ) > /dev/null; then \
	    echo "gating-check-fault FAIL: the gating check passed on $$fault"; exit 1; fi; \
	  echo "gating-check-fault: the gating check failed on $$fault"; \
	done
	@echo "gating-check-fault PASS: the gating check failed on every broken copy"

# reset cuts of mask_resets on copies of the RTL, each broken so that one branch of the cut
# checks fails, in the bench entry resets then mask_resets on the RTL of the 1.0 GHz and the
# IHP build at their clocks
# A copy counts only where the bench fails with the message of its branch, because most
# broken copies end on other checks first. The unchanged RTL must pass the same runs.
CUT_BUILDS := asap7 sg13g2
CUT_FAULTS := cut_presetn_ready
cut_message_cut_presetn_ready := cut by presetn in cycle [0-9]+: okay, [^,]+, where the interface allows no pready,

cut_run = $(CHECKS_POPPY) $(call checks_defines,$(2)) -f $(1) tb/pum_tb_model.sv tb/pum_tb.sv --top pum_tb \
  --timescale 1ns/1ps --seed 1 +test=resets +then=mask_resets \
  +period_ns=$(call design_period_ns,$(2),clk) +pclk_ns=$(call design_period_ns,$(2),pclk) > $(3) 2>&1

cut-check-fault:
	@mkdir -p $(CHECKS_DIR)/cut_fault/unchanged
	@$(foreach build,$(CUT_BUILDS),log=$(CHECKS_DIR)/cut_fault/unchanged/clk$(call design_period_ns,$(build),clk).log; \
	  $(call cut_run,rtl/files.f,$(build),$$log) || { tail -20 $$log; \
	    echo "cut-check-fault FAIL: the simulator failed on the unchanged RTL"; exit 1; }; \
	  grep -q '^BENCH PASS' $$log || { grep -m 3 '^ERROR' $$log; \
	    echo "cut-check-fault FAIL: the unchanged RTL failed at clk $(call design_period_ns,$(build),clk) ns"; exit 1; }; )
	@echo "cut-check-fault: the unchanged RTL passed at every clock"
	@for fault in $(foreach name,$(CUT_FAULTS),"$(name)|$(cut_message_$(name))"); do \
	  name=$${fault%%|*}; \
	  folder=$(CHECKS_DIR)/cut_fault/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  cp -r rtl $$folder/rtl; \
	  patch -s -p1 -d $$folder < tests/cases/faults/$$name.patch || exit 1; \
	  sed "s:^rtl/:$$folder/rtl/:" rtl/files.f > $$folder/files.f; \
	  $(foreach build,$(CUT_BUILDS),log=$$folder/clk$(call design_period_ns,$(build),clk).log; \
	    $(call cut_run,$$folder/files.f,$(build),$$log); \
	    grep -q '^BENCH FAIL' $$log || { tail -20 $$log; \
	      echo "cut-check-fault FAIL: the bench did not fail on $$name.patch at clk $(call design_period_ns,$(build),clk) ns"; exit 1; }; \
	    line=$$(grep -m 1 -E "$${fault#*|}" $$log) || { grep -m 3 '^ERROR' $$log; \
	      echo "cut-check-fault FAIL: $$name.patch failed at clk $(call design_period_ns,$(build),clk) ns without the message of its branch"; exit 1; }; \
	    echo "clk $(call design_period_ns,$(build),clk) ns: $$line"; ) \
	  echo "cut-check-fault: the cut checks failed on $$name.patch"; \
	done
	@echo "cut-check-fault PASS: the cut checks failed on every broken copy with the message of its branch"

# scan shift simulation of a stitched netlist
# The netlist is the placed one unless NETLIST names another, and the chain lengths traced
# in it are compared with those that the stitching step logged (SCAN_LOG=none leaves that out).
SCAN_SEED ?= 1
SCAN_CLOCKS := clk clk clk clk clk clk clk clk pclk
SCAN_PLATFORM_asap7 := asap7
SCAN_PLATFORM_sg13g2 := ihp-sg13g2
SCAN_SHIFT_NS_asap7 := 10.0
SCAN_SHIFT_NS_sg13g2 := 40.0

# The kit models only the RVT cells of ASAP7, so the other threshold voltages get wrappers of
# the same function, written to the build folder.
SCAN_MODEL_FOLDER_asap7 = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS_asap7 = $(wildcard $(SCAN_MODEL_FOLDER_asap7)/asap7sc7p5t_*_RVT_*.v) $(SCAN_MODEL_FOLDER_asap7)/empty.v
SCAN_MODELS_sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

scan_results = build/pum_$(1)/flow/results/$(SCAN_PLATFORM_$(KIT_$(1)))/almere_pum/base
scan_netlist = $(or $(NETLIST),$(call scan_results,$(1))/3_place.v)
scan_log = $(or $(SCAN_LOG),build/pum_$(1)/flow/logs/$(SCAN_PLATFORM_$(KIT_$(1)))/almere_pum/base/3_4_place_resized.log)

define scan_sim
mkdir -p $(3); \
rm -f $(3)/chains.f $(3)/sim.log; \
for model in $(SCAN_MODELS_$(KIT_$(1))); do \
  test -f $$model || { echo "scan shift FAIL: no cell models at $$model"; exit 1; }; \
done; \
python3 scripts/scan_chains.py --kit $(KIT_$(1)) --config flow/$(1)/config.mk --netlist $(2) \
  --clocks "$(SCAN_CLOCKS)" --stitch-log $(4) --plusargs $(3)/chains.f || exit 1; \
$(if $(filter asap7,$(KIT_$(1))),python3 scripts/cell_wrappers.py --models $(SCAN_MODELS_asap7) \
  --suffix _ASAP7_75t_R --as _ASAP7_75t_L _ASAP7_75t_SL --out $(3)/vt_wrappers.v > /dev/null || exit 1;) \
$(CHECKS_POPPY) -nospecify $(SCAN_MODELS_$(KIT_$(1))) $(if $(filter asap7,$(KIT_$(1))),$(3)/vt_wrappers.v) $(2) \
  tb/pum_scan_tb.sv --top pum_scan_tb --seed $(SCAN_SEED) -f $(3)/chains.f \
  +shift_ns=$(SCAN_SHIFT_NS_$(KIT_$(1))) > $(3)/sim.log 2>&1; \
status=$$?; \
grep -h -E '^chain [0-9]+: .*wrong|^scan shift' $(3)/sim.log; \
$(call checks_verdict,$(3)/sim.log,scan shift) || exit 1; \
test $$status -eq 0 && grep -q '^scan shift PASS' $(3)/sim.log
endef

$(addprefix scan-sim-,$(BUILDS)): scan-sim-%:
	@$(call scan_sim,$*,$(call scan_netlist,$*),$(CHECKS_DIR)/scan_$*,$(call scan_log,$*))

# the same check on two copies of the netlist: one with the scan inputs of two flops
# swapped, and one with the test enable of a clock gate tied low
$(addprefix scan-sim-fault-,$(BUILDS)): scan-sim-fault-%:
	@mkdir -p $(CHECKS_DIR)/scan_fault_$*
	@for fault in swap-scan-inputs gate-test-enable; do \
	  python3 tests/cases/faults/scan_netlist.py --kit $(KIT_$*) --fault $$fault --netlist $(call scan_netlist,$*) \
	    --out $(CHECKS_DIR)/scan_fault_$*/$$fault.v || exit 1; \
	  if ( $(call scan_sim,$*,$(CHECKS_DIR)/scan_fault_$*/$$fault.v,$(CHECKS_DIR)/scan_fault_$*/$$fault,$(call scan_log,$*)) ); then \
	    echo "scan-sim-fault-$* FAIL: the check passed with $$fault"; exit 1; fi; \
	  echo "scan-sim-fault-$* PASS: the check failed with $$fault"; \
	done

# The TopMetal2 check of scripts/checks.mk reads the GDS with KLayout's Python module:
# laypnr writes GDS (write_gds) but has no command that reads one.
