# stuck-at patterns of the final netlists
PATTERNS_DIR ?= build/test
PATTERNS_THREADS ?= 4
PATTERNS_SEED ?= 1
PATTERNS_NETLIST ?=
PATTERNS_SIMULATOR := build/dft/fsim
PATTERNS_SHIFT_NS_asap7 := 10
PATTERNS_SHIFT_NS_sg13g2 := 40
PATTERNS_LIBERTY_asap7 = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
PATTERNS_LIBERTY_sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PATTERNS_SELFTEST_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz)
PATTERNS_FILES := chains.txt full.stil full_faults.txt full_masked.txt embedded.stil embedded_faults.txt \
  embedded_masked.txt boundary_faults.txt summary.txt summary.json

.PHONY: $(addprefix patterns-,$(BUILDS)) $(addprefix patterns-short-,$(BUILDS)) \
  $(addprefix patterns-repeat-,$(BUILDS)) patterns-selftest

# The search links the SAT solver CaDiCaL (Debian's libcadical-dev).
$(PATTERNS_SIMULATOR): dft/fsim.cpp
	@mkdir -p $(dir $@)
	g++ -O3 -std=c++17 -pthread -Wall -o $@ $< -lcadical

patterns = python3 dft/generate.py --kit $(KIT_$(1)) --netlist $(2) --liberty $(PATTERNS_LIBERTY_$(KIT_$(1))) \
  --shift-ns $(PATTERNS_SHIFT_NS_$(KIT_$(1))) --seed $(PATTERNS_SEED) --threads $(PATTERNS_THREADS) \
  --simulator $(PATTERNS_SIMULATOR)

$(addprefix patterns-,$(BUILDS)): patterns-%: $(PATTERNS_SIMULATOR)
	@mkdir -p $(PATTERNS_DIR)
	$(call patterns,$*,$(or $(PATTERNS_NETLIST),$(call flow_results,$*)/6_final.v)) --out $(PATTERNS_DIR)/pum_$* \
	  > $(PATTERNS_DIR)/pum_$*.log 2>&1 || { tail -20 $(PATTERNS_DIR)/pum_$*.log; exit 1; }
	@grep -E '^  (faults|test coverage|patterns)|^set ' $(PATTERNS_DIR)/pum_$*/summary.txt

$(addprefix patterns-short-,$(BUILDS)): patterns-short-%: $(PATTERNS_SIMULATOR)
	@mkdir -p $(PATTERNS_DIR)/short
	$(call patterns,$*,$(or $(PATTERNS_NETLIST),$(call flow_results,$*)/3_place.v)) --short \
	  --out $(PATTERNS_DIR)/short/pum_$* > $(PATTERNS_DIR)/short/pum_$*.log 2>&1 \
	  || { tail -20 $(PATTERNS_DIR)/short/pum_$*.log; exit 1; }
	@grep -E '^  (faults|test coverage|patterns)|^set ' $(PATTERNS_DIR)/short/pum_$*/summary.txt

# the patterns made a second time from the netlist that the first run read, into repeat/
# beside them; every file must come out with the bytes of the first
$(addprefix patterns-repeat-,$(BUILDS)): patterns-repeat-%: $(PATTERNS_SIMULATOR)
	@test -s $(PATTERNS_DIR)/pum_$*/summary.json || { echo "patterns-repeat-$*: make patterns-$* first"; exit 1; }
	@rm -rf $(PATTERNS_DIR)/pum_$*/repeat
	@$(call patterns,$*,$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["netlist"])' \
	  $(PATTERNS_DIR)/pum_$*/summary.json)) --out $(PATTERNS_DIR)/pum_$*/repeat \
	  > $(PATTERNS_DIR)/pum_$*/repeat.log 2>&1 || { tail -20 $(PATTERNS_DIR)/pum_$*/repeat.log; exit 1; }
	@for file in $(PATTERNS_FILES); do \
	  cmp -s $(PATTERNS_DIR)/pum_$*/$$file $(PATTERNS_DIR)/pum_$*/repeat/$$file \
	    || { echo "patterns-repeat-$* FAIL: $$file differs in a second run"; exit 1; }; \
	done
	@echo "patterns-repeat-$* PASS: $(words $(PATTERNS_FILES)) files of $(PATTERNS_DIR)/pum_$* have the bytes of a second run"

# the small netlist must give its known classes, and the copy with a live input on the
# redundant gate must not
patterns-selftest: $(PATTERNS_SIMULATOR)
	python3 dft/selftest.py --netlist tests/cases/dft/small.v --expected tests/cases/dft/small_expected.txt \
	  --liberty $(PATTERNS_SELFTEST_LIBERTY) --out $(PATTERNS_DIR)/selftest/small
	@if python3 dft/selftest.py --netlist tests/cases/dft/small_broken.v --expected tests/cases/dft/small_expected.txt \
	    --liberty $(PATTERNS_SELFTEST_LIBERTY) --out $(PATTERNS_DIR)/selftest/small_broken; then \
	  echo "patterns-selftest FAIL: the classes of the broken copy matched"; exit 1; fi
	@echo "patterns-selftest PASS: the small netlist gave its classes and the broken copy did not"
