# checks of the pattern generator's fault lists
DFT_SETS ?= full embedded
DFT_THREADS ?= $(FLOW_THREADS)

# A redundancy claim that the engine does not decide within this many conflicts fails.
DFT_CONFLICTS ?= 1000000

# cell pins and functions from the kits' slow libraries, on ASAP7 the five cell families alone
DFT_LIBERTY_asap7 = $(filter-out %_FAKE.lib,$(UNIT_LIBERTY_asap7))
DFT_LIBERTY_sg13g2 = $(UNIT_LIBERTY_sg13g2)

DFT_FAULTS = $(CHECKS_DIR)/faults/dft

# the build's final netlist and generator folder, unless NETLIST and PATTERNS name others
dft_netlist = $(or $(NETLIST),$(call flow_results,$(1))/6_final.v)
dft_faults = $(or $(PATTERNS),build/test/pum_$(1))/$(2)_faults.txt
fault_universe = python3 scripts/fault_universe.py --netlist $(1) --liberty $(DFT_LIBERTY_$(2)) \
  --top $(3) --faults $(4)
redundancy_proof = python3 scripts/redundancy_proof.py --netlist $(1) --liberty $(DFT_LIBERTY_$(2)) \
  --top $(3) --faults $(4) --threads $(DFT_THREADS) --conflicts $(DFT_CONFLICTS)
doctored_faults = python3 tests/cases/dft_proof/doctored_faults.py --faults $(1) --out $(2) --note $(2).note \
  --change $(3)

.PHONY: $(addprefix fault-universe-,$(BUILDS)) $(addprefix fault-universe-fault-,$(BUILDS)) fault-universe-unit
.PHONY: $(addprefix redundancy-proof-,$(BUILDS)) $(addprefix redundancy-proof-fault-,$(BUILDS)) redundancy-proof-unit

# fault universe from the netlist and the Liberty pin directions
$(addprefix fault-universe-,$(BUILDS)): fault-universe-%:
	@failed=0; \
	for set in $(DFT_SETS); do \
	  echo "$$set set of pum_$*"; \
	  $(call fault_universe,$(call dft_netlist,$*),$(KIT_$*),almere_pum,$(call dft_faults,$*,$${set})) || failed=1; \
	done; \
	exit $$failed

# the list without every pin of one clock gate, the first by name
DFT_CLOCK_GATE_asap7 := ^ICGx
DFT_CLOCK_GATE_sg13g2 := ^sg13g2_s?lgcp_
$(addprefix fault-universe-fault-,$(BUILDS)): fault-universe-fault-%:
	@for set in $(DFT_SETS); do \
	  list=$(DFT_FAULTS)/pum_$*/$${set}_no_clock_gate.txt; \
	  $(call doctored_faults,$(call dft_faults,$*,$${set}),$$list,drop-instance) \
	    --netlist $(call dft_netlist,$*) --master '$(DFT_CLOCK_GATE_$(KIT_$*))' || exit 1; \
	  if output=$$($(call fault_universe,$(call dft_netlist,$*),$(KIT_$*),almere_pum,$$list)); then \
	    echo "fault-universe-fault-$* FAIL: the count passed on $$list"; exit 1; fi; \
	  echo "$$output" | grep -E -A9 '^faults counted here|FAIL'; \
	  case "$$output" in *"  $$(cat $$list.note)/"*) ;; \
	    *) echo "fault-universe-fault-$* FAIL: the count failed on $$list without naming $$(cat $$list.note)"; exit 1;; esac; \
	done
	@echo "fault-universe-fault-$* PASS: the count failed on the list without a clock gate's pins, in every set"

# a complete list of the small netlist, and copies without a clock gate's pins, with a line
# twice, a line short of a field, an unknown class and a detected fault without its pattern
DFT_UNIT := tests/cases/dft_proof
DFT_LIBERTY_unit = $(wildcard $(foreach family,INVBUF SEQ SIMPLE,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_RVT_SS_nldm_*.lib*))
fault-universe-unit:
	@$(call fault_universe,$(DFT_UNIT)/consensus.v,unit,consensus,$(DFT_UNIT)/consensus_universe.txt)
	@for change in drop-instance duplicate malformed unknown-class no-pattern; do \
	  list=$(DFT_FAULTS)/unit/$$change.txt; \
	  $(call doctored_faults,$(DFT_UNIT)/consensus_universe.txt,$$list,$$change) \
	    --netlist $(DFT_UNIT)/consensus.v --top consensus --master '$(DFT_CLOCK_GATE_asap7)' || exit 1; \
	  if output=$$($(call fault_universe,$(DFT_UNIT)/consensus.v,unit,consensus,$$list)); then \
	    echo "fault-universe-unit FAIL: the count passed on $$list"; exit 1; fi; \
	  echo "$$output" | grep -E -A3 'that fail|missing from|FAIL'; \
	  case "$$output" in *"$$(cat $$list.note)"*) ;; \
	    *) echo "fault-universe-unit FAIL: the count failed on $$list without naming $$(cat $$list.note)"; exit 1;; esac; \
	done
	@echo "fault-universe-unit PASS: the count passed on the complete list and failed on every doctored copy"

# every redundancy claim proven again on the one-frame model with every pin free
$(addprefix redundancy-proof-,$(BUILDS)): redundancy-proof-%:
	@failed=0; \
	for set in $(DFT_SETS); do \
	  echo "$$set set of pum_$*"; \
	  $(call redundancy_proof,$(call dft_netlist,$*),$(KIT_$*),almere_pum,$(call dft_faults,$*,$${set})) || failed=1; \
	done; \
	exit $$failed

# the list with its first detected fault claimed redundant
$(addprefix redundancy-proof-fault-,$(BUILDS)): redundancy-proof-fault-%:
	@for set in $(DFT_SETS); do \
	  list=$(DFT_FAULTS)/pum_$*/$${set}_false_claim.txt; \
	  $(call doctored_faults,$(call dft_faults,$*,$${set}),$$list,relabel-detected) || exit 1; \
	  if output=$$($(call redundancy_proof,$(call dft_netlist,$*),$(KIT_$*),almere_pum,$$list)); then \
	    echo "redundancy-proof-fault-$* FAIL: the proof passed on $$list"; exit 1; fi; \
	  echo "$$output" | grep -F -e "$$(cat $$list.note): " -e FAIL; \
	  case "$$output" in *"$$(cat $$list.note): refuted"*) ;; \
	    *) echo "redundancy-proof-fault-$* FAIL: the proof failed on $$list without refuting $$(cat $$list.note)"; exit 1;; esac; \
	done
	@echo "redundancy-proof-fault-$* PASS: the proof refuted the detected fault claimed redundant, in every set"

# The consensus term of the small netlist is redundant. The false claims are a detectable
# stuck-at-1 beside it, a flop's clock pin and a clock gate's enable, and a claim on a latch
# must fail as not handled, since the model has no latch. The true claims must
# also fail when the engine is held to 2 conflicts, which is too few to prove them.
DFT_UNIT_FALSE_CLAIMS := u_bc/Y\ 1 u_flop/CLK\ 1 u_gate/ENA\ 0
redundancy-proof-unit:
	@output=$$($(call redundancy_proof,$(DFT_UNIT)/consensus.v,unit,consensus,$(DFT_UNIT)/consensus_faults.txt)) \
	  || { echo "$$output"; echo "redundancy-proof-unit FAIL: the true claims were not all proven"; exit 1; }; \
	echo "$$output"
	@if output=$$($(call redundancy_proof,$(DFT_UNIT)/consensus.v,unit,consensus,$(DFT_UNIT)/consensus_false_faults.txt)); then \
	  echo "redundancy-proof-unit FAIL: the proof passed on $(DFT_UNIT)/consensus_false_faults.txt"; exit 1; fi; \
	echo "$$output"; \
	for claim in $(DFT_UNIT_FALSE_CLAIMS); do \
	  case "$$output" in *"$$claim: refuted"*) ;; \
	    *) echo "redundancy-proof-unit FAIL: $$claim was not refuted"; exit 1;; esac; \
	done; \
	case "$$output" in *"u_latch/D 0: not handled"*) ;; \
	  *) echo "redundancy-proof-unit FAIL: the claim on the latch was not failed as not handled"; exit 1;; esac; \
	case "$$output" in *"4 of 6 redundancy claims are not proven"*) ;; \
	  *) echo "redundancy-proof-unit FAIL: the two true claims of the list were not proven"; exit 1;; esac
	@list=$(DFT_FAULTS)/unit/false_claim.txt; \
	$(call doctored_faults,$(DFT_UNIT)/consensus_universe.txt,$$list,relabel-detected) || exit 1; \
	if output=$$($(call redundancy_proof,$(DFT_UNIT)/consensus.v,unit,consensus,$$list)); then \
	  echo "redundancy-proof-unit FAIL: the proof passed on $$list"; exit 1; fi; \
	echo "$$output"; \
	case "$$output" in *"$$(cat $$list.note): refuted"*) ;; \
	  *) echo "redundancy-proof-unit FAIL: $$(cat $$list.note) was not refuted"; exit 1;; esac
	@if output=$$($(call redundancy_proof,$(DFT_UNIT)/consensus.v,unit,consensus,$(DFT_UNIT)/consensus_faults.txt) --conflicts 2); then \
	  echo "redundancy-proof-unit FAIL: the proof passed within 2 conflicts"; exit 1; fi; \
	echo "$$output"; \
	case "$$output" in *": undecided"*) ;; \
	  *) echo "redundancy-proof-unit FAIL: no claim was undecided within 2 conflicts"; exit 1;; esac
	@echo "redundancy-proof-unit PASS: the true claims were proven, every false claim refuted and an undecided claim failed"
