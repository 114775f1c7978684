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

# manufacturing test patterns: per-cell parities, serial simulation of both sets, and the
# injection of drawn detected faults
# The netlist is the final one unless NETLIST names another, and the pattern generator's files
# are in build/test/pum_BUILD unless PATTERNS names another folder.
PATTERN_SETS ?= full embedded
DETECT_DRAW ?= 3000
DETECT_SEED ?= 1

pattern_netlist = $(or $(NETLIST),$(call scan_results,$(1))/6_final.v)
pattern_folder = $(or $(PATTERNS),build/test/pum_$(1))
pattern_models = $(SCAN_MODELS_$(KIT_$(1))) $(if $(filter asap7,$(KIT_$(1))),$(2)/vt_wrappers.v)
stopwatch = $$(date +%s)
seconds_since = $$(( $$(date +%s) - $(1) ))

# models, wrappers and the trace of the netlist's chains with each cell's parities
# $(1) build, $(2) netlist, $(3) folder
define pattern_setup
mkdir -p $(3); \
rm -f $(3)/cells.txt; \
for model in $(SCAN_MODELS_$(KIT_$(1))); do \
  test -f $$model || { echo "pattern setup FAIL: no cell models at $$model"; exit 1; }; \
done; \
python3 scripts/scan_chains.py --kit $(KIT_$(1)) --config flow/$(1)/config.mk --netlist $(2) --clocks "$(SCAN_CLOCKS)" \
  --stitch-log none --plusargs $(3)/chains.f --cells $(3)/cells.txt > $(3)/trace.log \
  || { cat $(3)/trace.log; exit 1; }; \
$(if $(filter asap7,$(KIT_$(1))),python3 scripts/cell_wrappers.py --models $(SCAN_MODELS_asap7) \
  --suffix _ASAP7_75t_R --as _ASAP7_75t_L _ASAP7_75t_SL --out $(3)/vt_wrappers.v > /dev/null || exit 1,true)
endef

# serial simulation of one set: $(1) build, $(2) netlist, $(3) folder, $(4) pattern folder,
# $(5) set, $(6) cell file of the chains that the vectors take, $(7) STIL file, $(8) masked-bit file,
# $(9) folder of the setup
define pattern_sim_set
mkdir -p $(3)/$(5); \
rm -f $(3)/$(5)/sim.log; \
start=$(stopwatch); \
python3 scripts/stil_vectors.py --stil $(7) --set $(5) --cells $(6) --masked $(8) \
  --period-ns $(SCAN_SHIFT_NS_$(KIT_$(1))) --vectors $(3)/$(5)/vectors.txt --cell-names $(3)/$(5)/cells.txt \
  > $(3)/$(5)/vectors.log; \
cat $(3)/$(5)/vectors.log; \
grep -q '^stil vectors PASS' $(3)/$(5)/vectors.log || { echo "pattern sim FAIL: $(5) set unreadable"; exit 1; }; \
$(CHECKS_POPPY) -nospecify $(call pattern_models,$(1),$(9)) $(2) tb/pum_pattern_tb.sv --top pum_pattern_tb \
  --seed 1 +shift_ns=$(SCAN_SHIFT_NS_$(KIT_$(1))) +vectors=$(3)/$(5)/vectors.txt +cells=$(3)/$(5)/cells.txt \
  $(if $(filter embedded,$(5)),+embedded) > $(3)/$(5)/sim.log 2>&1; \
status=$$?; \
grep -h -E '^mismatch|^pattern sim' $(3)/$(5)/sim.log; \
echo "$(5) set: $(call seconds_since,$$start) s to read and simulate"; \
$(call checks_verdict,$(3)/$(5)/sim.log,pattern sim) || exit 1; \
test $$status -eq 0 && grep -q '^pattern sim PASS' $(3)/$(5)/sim.log
endef

define pattern_sim
$(call pattern_setup,$(1),$(2),$(3)); \
failed=0; \
for set in $(PATTERN_SETS); do \
  ( $(call pattern_sim_set,$(1),$(2),$(3),$(4),$$set,$(3)/cells.txt,$(4)/$$set.stil,$(4)/$${set}_masked.txt,$(3)) ) \
    || failed=1; \
done; \
test $$failed -eq 0 || { echo "pattern sim FAIL: $(PATTERN_SETS) on $(2)"; exit 1; }; \
echo "pattern sim PASS: $(PATTERN_SETS) on $(2)"
endef

.PHONY: $(addprefix pattern-sim-,$(BUILDS)) $(addprefix pattern-sim-fault-,$(BUILDS)) \
  $(addprefix parity-compare-,$(BUILDS)) $(addprefix parity-compare-fault-,$(BUILDS)) \
  $(addprefix detect-check-,$(BUILDS)) $(addprefix detect-check-fault-,$(BUILDS))

$(addprefix pattern-sim-,$(BUILDS)): pattern-sim-%:
	@$(call pattern_sim,$*,$(call pattern_netlist,$*),$(CHECKS_DIR)/patterns_$*,$(call pattern_folder,$*))

# the scan check's per-cell parities against the pattern generator's chain file, and against a
# copy of that file with one cell's unload parity flipped, which must fail
$(addprefix parity-compare-,$(BUILDS)): parity-compare-%:
	@$(call pattern_setup,$*,$(call pattern_netlist,$*),$(CHECKS_DIR)/parities_$*)
	@python3 scripts/parity_compare.py --scan $(CHECKS_DIR)/parities_$*/cells.txt \
	  --generator $(call pattern_folder,$*)/chains.txt

$(addprefix parity-compare-fault-,$(BUILDS)): parity-compare-fault-%:
	@$(call pattern_setup,$*,$(call pattern_netlist,$*),$(CHECKS_DIR)/parities_$*)
	@awk 'NR == 100 { $$5 = 1 - $$5 } { print }' $(call pattern_folder,$*)/chains.txt \
	  > $(CHECKS_DIR)/parities_$*/chains_flipped.txt
	@if python3 scripts/parity_compare.py --scan $(CHECKS_DIR)/parities_$*/cells.txt \
	    --generator $(CHECKS_DIR)/parities_$*/chains_flipped.txt; then \
	  echo "parity-compare-fault-$* FAIL: the comparison passed with an unload parity flipped"; exit 1; fi
	@echo "parity-compare-fault-$* PASS: the comparison failed with the unload parity of line 100 flipped"

# bad inputs of the pattern simulation, each of which must fail: the netlist with two
# neighbouring cells exchanged on an even-length and on an odd-length chain (checked whole,
# and simulated with the vectors of the unchanged chains so that the simulation itself is
# seen to fail), the full set with one expected unload bit flipped, and a set whose
# masked-bit list has lost one line (where neither set masks a bit, the full set with one
# unload bit masked and its list unchanged)
PATTERN_SWAP_CHAINS ?= 0 1

$(addprefix pattern-sim-fault-,$(BUILDS)): pattern-sim-fault-%:
	@$(call pattern_setup,$*,$(call pattern_netlist,$*),$(CHECKS_DIR)/patterns_fault_$*)
	@folder=$(CHECKS_DIR)/patterns_fault_$*; \
	patterns=$(call pattern_folder,$*); \
	for chain in $(PATTERN_SWAP_CHAINS); do \
	  length=$$(awk -v chain=$$chain '$$1 == chain' $$folder/cells.txt | wc -l); \
	  python3 tests/cases/faults/pattern_netlist.py --kit $(KIT_$*) --netlist $(call pattern_netlist,$*) \
	    --cells $$folder/cells.txt --chain $$chain --out $$folder/swap_chain$$chain.v || exit 1; \
	  if ( $(call pattern_sim,$*,$$folder/swap_chain$$chain.v,$$folder/swap_chain$$chain,$$patterns) ) \
	      > $$folder/swap_chain$$chain.log 2>&1; then \
	    echo "pattern-sim-fault-$* FAIL: the check passed with two cells exchanged on chain $$chain"; exit 1; fi; \
	  grep -m 2 -E '^chain[0-9]+ position|FAIL' $$folder/swap_chain$$chain.log; \
	  if ( $(call pattern_sim_set,$*,$$folder/swap_chain$$chain.v,$$folder/swap_chain$$chain,$$patterns,full,$$folder/cells.txt,$$patterns/full.stil,$$patterns/full_masked.txt,$$folder/swap_chain$$chain) ) \
	      > $$folder/swap_chain$$chain.sim.log 2>&1; then \
	    echo "pattern-sim-fault-$* FAIL: the simulation passed with two cells exchanged on chain $$chain"; exit 1; fi; \
	  grep -q '^mismatch' $$folder/swap_chain$$chain.sim.log || { tail -5 $$folder/swap_chain$$chain.sim.log; \
	    echo "pattern-sim-fault-$* FAIL: the simulation of chain $$chain's exchange failed without a mismatch"; exit 1; }; \
	  grep -m 2 -E '^mismatch|^pattern sim' $$folder/swap_chain$$chain.sim.log; \
	  echo "pattern-sim-fault-$*: two cells exchanged on chain $$chain ($$length cells) fail the check and the simulation"; \
	done; \
	python3 tests/cases/faults/pattern_files.py --fault flip-unload --input $$patterns/full.stil \
	  --out $$folder/flipped.stil || exit 1; \
	if ( $(call pattern_sim_set,$*,$(call pattern_netlist,$*),$$folder/flipped,$$patterns,full,$$folder/cells.txt,$$folder/flipped.stil,$$patterns/full_masked.txt,$$folder) ) \
	    > $$folder/flipped.log 2>&1; then \
	  echo "pattern-sim-fault-$* FAIL: the simulation passed with an expected bit flipped"; exit 1; fi; \
	grep -q '^mismatch' $$folder/flipped.log || { tail -5 $$folder/flipped.log; \
	  echo "pattern-sim-fault-$* FAIL: the flipped bit failed without a mismatch"; exit 1; }; \
	grep -m 2 -E '^mismatch|^pattern sim' $$folder/flipped.log; \
	echo "pattern-sim-fault-$*: the flipped expected bit fails the simulation"; \
	set=$$(for set in full embedded; do grep -q -v '^#' $$patterns/$${set}_masked.txt 2> /dev/null && { echo $$set; break; }; done); \
	if test -n "$$set"; then \
	  python3 tests/cases/faults/pattern_files.py --fault drop-masked --input $$patterns/$${set}_masked.txt \
	    --out $$folder/masked_short.txt || exit 1; \
	  stil=$$patterns/$$set.stil; \
	  masked=$$folder/masked_short.txt; \
	else \
	  set=full; \
	  python3 tests/cases/faults/pattern_files.py --fault mask-unload --input $$patterns/full.stil \
	    --out $$folder/masked.stil || exit 1; \
	  stil=$$folder/masked.stil; \
	  masked=$$patterns/full_masked.txt; \
	fi; \
	if ( $(call pattern_sim_set,$*,$(call pattern_netlist,$*),$$folder/masked,$$patterns,$$set,$$folder/cells.txt,$$stil,$$masked,$$folder) ) \
	    > $$folder/masked.log 2>&1; then \
	  echo "pattern-sim-fault-$* FAIL: the check passed with a masked bit of no cause"; exit 1; fi; \
	grep -m 2 -E 'without a cause|have no line' $$folder/masked.log \
	  || { tail -5 $$folder/masked.log; echo "pattern-sim-fault-$* FAIL: the short list failed for another reason"; exit 1; }; \
	echo "pattern-sim-fault-$* PASS: every bad input fails the pattern check"

# detection check: a fixed draw of the detected faults of each set, each injected into the
# netlist and run through the capture of the pattern that the generator names
# $(1) build, $(2) netlist, $(3) folder, $(4) pattern folder, $(5) set, $(6) faults file,
# $(7) further arguments of the injection script, $(8) further arguments of the bench
define detect_run
mkdir -p $(3); \
rm -f $(3)/sim.log; \
start=$(stopwatch); \
python3 scripts/fault_inject.py --netlist $(2) --models $(SCAN_MODELS_$(KIT_$(1))) --stil $(4)/$(5).stil \
  --faults $(6) --set $(5) --period-ns $(SCAN_SHIFT_NS_$(KIT_$(1))) --draw $(DETECT_DRAW) --seed $(DETECT_SEED) \
  $(7) --out $(3) || exit 1; \
$(CHECKS_POPPY) -nospecify $(call pattern_models,$(1),$(3)/..) $(3)/injected.v +incdir+$(3) tb/pum_inject_tb.sv \
  --top pum_inject_tb --seed 1 +shift_ns=$(SCAN_SHIFT_NS_$(KIT_$(1))) +data=$(3)/inject.dat \
  $(if $(filter embedded,$(5)),+embedded) $(8) > $(3)/sim.log 2>&1; \
status=$$?; \
grep -h -E '^fault [0-9]+ .*: no observed|^pattern [0-9]+: |^fault-free|^detection' $(3)/sim.log | head -24; \
echo "$(5) set: $(call seconds_since,$$start) s to draw, inject and simulate"; \
test $$status -eq 0
endef

$(addprefix detect-check-,$(BUILDS)): detect-check-%:
	@$(call pattern_setup,$*,$(call pattern_netlist,$*),$(CHECKS_DIR)/detect_$*)
	@failed=0; \
	for set in $(PATTERN_SETS); do \
	  ( $(call detect_run,$*,$(call pattern_netlist,$*),$(CHECKS_DIR)/detect_$*/$$set,$(call pattern_folder,$*),$$set,$(call pattern_folder,$*)/$${set}_faults.txt) ) || failed=1; \
	  grep -q '^detection check PASS' $(CHECKS_DIR)/detect_$*/$$set/sim.log || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "detect-check-$* FAIL"; exit 1; }; \
	echo "detect-check-$* PASS: $(PATTERN_SETS)"

# the first drawn fault of the full set is run under other patterns of the set; the first that
# changes no observed bit replaces its named pattern in a copy of the faults file, on which the
# check must fail by that fault
$(addprefix detect-check-fault-,$(BUILDS)): detect-check-fault-%:
	@$(call pattern_setup,$*,$(call pattern_netlist,$*),$(CHECKS_DIR)/detect_fault_$*)
	@folder=$(CHECKS_DIR)/detect_fault_$*; \
	patterns=$(call pattern_folder,$*); \
	( $(call detect_run,$*,$(call pattern_netlist,$*),$$folder/search,$$patterns,full,$$patterns/full_faults.txt,--search 0,+search) ) \
	  > $$folder/search.log 2>&1 || { tail -5 $$folder/search.log; echo "detect-check-fault-$* FAIL: the search did not run"; exit 1; }; \
	miss=$$(grep -m 1 -E '^fault 0 .* under pattern [0-9]+: 0 bits differ' $$folder/search/sim.log); \
	test -n "$$miss" || { echo "detect-check-fault-$* FAIL: every pattern tried detects drawn fault 0"; exit 1; }; \
	echo "$$miss"; \
	site=$$(echo "$$miss" | awk '{ print $$3 }'); \
	value=$$(echo "$$miss" | awk '{ print $$4 }'); \
	pattern=$$(echo "$$miss" | sed -E 's/.* under pattern ([0-9]+):.*/\1/'); \
	awk -v site="$$site" -v value="$$value" -v pattern="$$pattern" \
	  '$$1 == site && $$2 == value && $$3 == "detected" { $$4 = pattern; changed++ } { print } \
	   END { if (changed != 1) exit 1 }' $$patterns/full_faults.txt > $$folder/full_faults_moved.txt \
	  || { echo "detect-check-fault-$* FAIL: $$site $$value is not one detected line of the faults file"; exit 1; }; \
	if ( $(call detect_run,$*,$(call pattern_netlist,$*),$$folder/moved,$$patterns,full,$$folder/full_faults_moved.txt) ) \
	    > $$folder/moved.log 2>&1; then \
	  echo "detect-check-fault-$* FAIL: the check passed with $$site $$value named by pattern $$pattern"; exit 1; fi; \
	grep -E "^fault 0 .*: no observed bit differs under pattern $$pattern$$" $$folder/moved/sim.log \
	  || { tail -5 $$folder/moved.log; echo "detect-check-fault-$* FAIL: the check failed for another reason"; exit 1; }; \
	grep -E '^detection check' $$folder/moved/sim.log; \
	echo "detect-check-fault-$* PASS: the check failed on $$site $$value named by pattern $$pattern, which misses it"
