# builds: each is signed off as the level pum_BUILD, on the kit KIT_BUILD, with its flow
# settings in flow/BUILD/config.mk. The speed grade shares the 1.0 GHz build's outline, pins
# and scripts. The compact derivative takes the 1.0 GHz build's settings into a smaller box,
# and its own checks end in _compact.
BUILDS := asap7 sg13g2 asap7_1g1 asap7_compact
KIT_asap7 := asap7
KIT_sg13g2 := sg13g2
KIT_asap7_1g1 := asap7
KIT_asap7_compact := asap7

# core clock period of a build in ns, which the constraints read as PUM_CLK_PERIOD_NS
clk_period_ns = $(or $(shell sed -n -E 's/^export PUM_CLK_PERIOD_NS = ([0-9.]+)$$/\1/p' flow/$(1)/config.mk),\
  $(error flow/$(1)/config.mk sets no PUM_CLK_PERIOD_NS))

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include scripts/checks.mk
include flow/views.mk
include flow/layer_rc.mk
include dft/patterns.mk
include scripts/test_checks.mk

FLOW_PLATFORM_asap7 := asap7
FLOW_PLATFORM_sg13g2 := ihp-sg13g2
PICTURE_LAYERS_asap7 := M4 M5
PICTURE_LAYERS_sg13g2 := Metal2 Metal3
ROUTED_PICTURE_LAYERS_asap7 := M6 M7
ROUTED_PICTURE_LAYERS_sg13g2 := Metal4 Metal5
PICTURE_WIDTH := 440
ROUTED_PICTURE_WIDTH := 400

flow_dir = build/pum_$(1)/flow
flow_results = $(call flow_dir,$(1))/results/$(FLOW_PLATFORM_$(KIT_$(1)))/almere_pum/base
flow_logs = $(call flow_dir,$(1))/logs/$(FLOW_PLATFORM_$(KIT_$(1)))/almere_pum/base
flow_vars = $(call flow_dir,$(1))/objects/$(FLOW_PLATFORM_$(KIT_$(1)))/almere_pum/base/vars.sh
scan_keep = $(shell python3 flow/wrappers.py rtl/files.f pum_reset_sync)

# Steps rerun when the content of their inputs changes, not their dates (flow/stages.py).
flow_through = python3 flow/stages.py --config flow/$(1)/config.mk --work $(call flow_dir,$(1)) \
  --netlist build/pum_$(1)/synth/almere_pum.v --sdc constraints/func.sdc --through $(2) \
  $(call flow_tool_args,$(1)) "SCAN_KEEP=$(scan_keep)"

# one script in the flow's environment; its output file tells that it ran to the end
flow_script = rm -f $(3); \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(call flow_dir,$(1)) $(call flow_tool_args,$(1)) "SCAN_KEEP=$(scan_keep)" run \
  RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) $(4) > /dev/null; \
  test -s $(3) || { tail -20 $(call flow_logs,$(1))/$(basename $(notdir $(2))).log; echo "$(2) did not finish"; exit 1; }

# The speed grade must repeat the 1.0 GHz build's die, rows, pins and power grid.
SAME_OUTLINE_asap7_1g1 := asap7
check_floorplan = python3 scripts/check_floorplan.py --kit $(KIT_$(1)) --def $(or $(3),$(call flow_results,$(1))/$(2).def) \
  --vars $(call flow_vars,$(1)) --netlist build/pum_$(1)/synth/almere_pum.v --scan-keep "$(scan_keep)" \
  $(if $(SAME_OUTLINE_$(1)),--same-outline $(call flow_results,$(SAME_OUTLINE_$(1)))/$(2).def)

.PHONY: $(foreach step,cts route final clock-report picture-routed,$(addprefix $(step)-,$(BUILDS)))
.PHONY: $(addprefix place-,$(BUILDS)) $(addprefix place-report-,$(BUILDS)) \
  $(addprefix picture-,$(BUILDS)) $(addprefix early-,$(BUILDS)) ci-flow $(addprefix ci-flow-,$(BUILDS))

# floorplan, grid, taps, scan swap, global placement, scan stitching, repair and detailed
# placement, then the figures of the placed design and the floorplan check
$(addprefix place-,$(BUILDS)): place-%: synth-%
	$(call flow_through,$*,3_5_place_dp)
	@$(MAKE) --no-print-directory place-report-$*

$(addprefix place-report-,$(BUILDS)): place-report-%:
	@$(call flow_script,$*,flow/report_placement.tcl,$(call flow_dir,$*)/placement.txt,\
	  REPORT_STAGE=3_place REPORT_FILE=$(CURDIR)/$(call flow_dir,$*)/placement.txt)
	@$(call flow_script,$*,tools/routability.tcl,$(call flow_dir,$*)/routability.txt,\
	  REPORT_STAGE=3_place REPORT_FILE=$(CURDIR)/$(call flow_dir,$*)/routability.txt)
	$(call check_floorplan,$*,3_place)
	@echo "netlist $$(sha256sum build/pum_$*/synth/almere_pum.v | cut -c1-12)" \
	  | cat - $(call flow_dir,$*)/placement.txt $(call flow_dir,$*)/routability.txt

# the speed grade's placed layout with one tower input moved by a track, which the
# floorplan check must fail by the pin's name
OUTLINE_FAULT_PIN := tower_in_data[0]
.PHONY: floorplan-outline-fault
floorplan-outline-fault:
	@mkdir -p build/checks/faults
	@python3 tests/cases/faults/moved_pin_def.py --def $(call flow_results,asap7_1g1)/3_place.def \
	  --pin '$(OUTLINE_FAULT_PIN)' --dx 216 --out build/checks/faults/moved_pin.def
	@if output=$$($(call check_floorplan,asap7_1g1,3_place,build/checks/faults/moved_pin.def)); then \
	  echo "$$output"; echo "floorplan-outline-fault FAIL: the check passed on a moved pin"; exit 1; fi; \
	  echo "$$output" | grep FAIL; \
	  echo "$$output" | grep -q -F 'pin $(OUTLINE_FAULT_PIN) at' \
	    || { echo "floorplan-outline-fault FAIL: the check failed without naming $(OUTLINE_FAULT_PIN)"; exit 1; }
	@echo "floorplan-outline-fault PASS: the check failed on the moved pin"

# the 1.0 GHz build's placed layout without one spare group, its scan link closed over the
# group's flop, which the floorplan check must fail by the group's place
SPARE_FAULT_GROUP := c5_r1
.PHONY: floorplan-spare-fault
floorplan-spare-fault:
	@mkdir -p build/checks/faults
	@python3 tests/cases/faults/missing_spare_group_def.py --def $(call flow_results,asap7)/3_place.def \
	  --group $(SPARE_FAULT_GROUP) --out build/checks/faults/missing_spare_group.def
	@if output=$$($(call check_floorplan,asap7,3_place,build/checks/faults/missing_spare_group.def)); then \
	  echo "$$output"; echo "floorplan-spare-fault FAIL: the check passed without a spare group"; exit 1; fi; \
	  echo "$$output" | grep FAIL; \
	  echo "$$output" | grep -q -F 'no group at $(SPARE_FAULT_GROUP)' \
	    || { echo "floorplan-spare-fault FAIL: the check failed without naming $(SPARE_FAULT_GROUP)"; exit 1; }
	@echo "floorplan-spare-fault PASS: the check failed without the spare group $(SPARE_FAULT_GROUP)"

# the IHP build's placed layout with two tie-low nets of one spare group joined into one,
# which the floorplan check must fail by the net's name and a count over the limit of 8
TIE_FANOUT_FAULT_GROUP := c5_r1
TIE_FANOUT_FAULTS = $(CHECKS_DIR)/faults/tie_fanout
.PHONY: floorplan-tie-fanout-fault
floorplan-tie-fanout-fault:
	@rm -rf $(TIE_FANOUT_FAULTS) && mkdir -p $(TIE_FANOUT_FAULTS)
	@python3 tests/cases/faults/joined_tie_nets_def.py --def $(call flow_results,sg13g2)/3_place.def \
	  --into spare_$(TIE_FANOUT_FAULT_GROUP)_low --from spare_$(TIE_FANOUT_FAULT_GROUP)_low_2 \
	  --out $(TIE_FANOUT_FAULTS)/3_place.def
	@if output=$$($(call check_floorplan,sg13g2,3_place,$(TIE_FANOUT_FAULTS)/3_place.def)); then \
	  echo "$$output"; echo "floorplan-tie-fanout-fault FAIL: the check passed with two tie-low nets joined"; exit 1; fi; \
	  echo "$$output" | grep FAIL; \
	  echo "$$output" | grep -q -E 'net spare_$(TIE_FANOUT_FAULT_GROUP)_low carries (9|[1-9][0-9]+) loads' \
	    || { echo "floorplan-tie-fanout-fault FAIL: the check failed without naming spare_$(TIE_FANOUT_FAULT_GROUP)_low over 8 loads"; exit 1; }
	@echo "floorplan-tie-fanout-fault PASS: the check failed on the joined tie-low net spare_$(TIE_FANOUT_FAULT_GROUP)_low"

# the compact build's placed layout with one spare cell of another group moved into the
# corner's channel, which the floorplan check must fail by the cell's name
CHANNEL_FAULT_CELL := spare_c3_r2_nand2_1
CHANNEL_FAULTS = $(CHECKS_DIR)/faults/channel
.PHONY: floorplan-channel-fault
floorplan-channel-fault:
	@rm -rf $(CHANNEL_FAULTS) && mkdir -p $(CHANNEL_FAULTS)
	@awk '$$1 == "-" && $$2 == "$(CHANNEL_FAULT_CELL)" && $$5 == "FIXED" { $$7 = 46656; $$8 = 40500; moved++ } { print } \
	  END { exit !moved }' $(call flow_results,asap7_compact)/3_place.def > $(CHANNEL_FAULTS)/3_place.def \
	  || { echo "floorplan-channel-fault FAIL: no fixed $(CHANNEL_FAULT_CELL) in $(call flow_results,asap7_compact)/3_place.def"; exit 1; }
	@if output=$$($(call check_floorplan,asap7_compact,3_place,$(CHANNEL_FAULTS)/3_place.def)); then \
	  echo "$$output"; echo "floorplan-channel-fault FAIL: the check passed with a spare cell in the channel"; exit 1; fi; \
	  echo "$$output" | grep FAIL; \
	  echo "$$output" | grep -q -F '$(CHANNEL_FAULT_CELL) stands in the corner'"'"'s channel' \
	    || { echo "floorplan-channel-fault FAIL: the check failed without naming $(CHANNEL_FAULT_CELL)"; exit 1; }
	@echo "floorplan-channel-fault PASS: the check failed on $(CHANNEL_FAULT_CELL) in the channel"

# clock tree with its timing repair, then the skew and insertion delay at each corner
$(addprefix cts-,$(BUILDS)): cts-%: synth-%
	$(call flow_through,$*,4_1_cts)
	@$(MAKE) --no-print-directory clock-report-$* CLOCK_STAGE=4_cts

# One session a corner, as sign-off times them. The typical corner is loaded for this
# report only, where sign-off reads the clock slew. Each corner's report goes to $(2)_CORNER.txt
# and all three to $(2).txt.
CLOCK_STAGE ?= 6_final
clock_report = for corner in slow typical fast; do \
    $(call flow_script,$(1),flow/report_clock.tcl,$(2)_$$corner.txt,\
      REPORT_STAGE=$(3) CORNERS=$$corner REPORT_FILE=$(CURDIR)/$(2)_$$corner.txt); \
  done; \
  cat $(foreach corner,slow typical fast,$(2)_$(corner).txt) | tee $(2).txt

$(addprefix clock-report-,$(BUILDS)): clock-report-%:
	@$(call clock_report,$*,$(call flow_dir,$*)/clock_$(CLOCK_STAGE),$(CLOCK_STAGE))

# hold endpoints by class, with the worst path of each, and the hold buffers by the class
# of path that they serve (HOLD_STAGE: 4_1_cts_tree before the repair, a later stage after)
HOLD_STAGE ?= 6_final
.PHONY: $(addprefix hold-report-,$(BUILDS))
$(addprefix hold-report-,$(BUILDS)): hold-report-%:
	@$(call flow_script,$*,flow/report_hold.tcl,$(call flow_dir,$*)/hold_$(HOLD_STAGE).txt,\
	  REPORT_STAGE=$(HOLD_STAGE) REPORT_FILE=$(CURDIR)/$(call flow_dir,$*)/hold_$(HOLD_STAGE).txt)
	@grep -E '^(endpoints|hold_buffers)' $(call flow_dir,$*)/hold_$(HOLD_STAGE).txt

# worst setup paths of each clock at the slow corner (SETUP_STAGE: 4_cts, 5_1_grt or 6_final)
SETUP_STAGE ?= 6_final
.PHONY: $(addprefix setup-report-,$(BUILDS))
$(addprefix setup-report-,$(BUILDS)): setup-report-%:
	@$(call flow_script,$*,flow/report_setup.tcl,$(call flow_dir,$*)/setup_$(SETUP_STAGE).txt,\
	  REPORT_STAGE=$(SETUP_STAGE) CORNERS=slow REPORT_FILE=$(CURDIR)/$(call flow_dir,$*)/setup_$(SETUP_STAGE).txt)
	@grep -E '^(Startpoint|Endpoint)|slack' $(call flow_dir,$*)/setup_$(SETUP_STAGE).txt

# setup endpoints at the slow corner by class of path (multiply, network stages, N6 and N7
# reductions, look-ahead, ports, register interface, counters), with the worst path of each
# (SETUP_STAGE as above; REPORT_SLACK_MAX counts endpoints under that slack as well, and
# REPORT_SPEF reads sign-off's parasitics of a routed stage)
.PHONY: $(addprefix setup-classes-,$(BUILDS))
$(addprefix setup-classes-,$(BUILDS)): setup-classes-%:
	@$(call flow_script,$*,flow/report_setup_classes.tcl,$(call flow_dir,$*)/setup_classes_$(SETUP_STAGE).txt,\
	  REPORT_STAGE=$(SETUP_STAGE) CORNERS=slow $(if $(REPORT_SLACK_MAX),REPORT_SLACK_MAX=$(REPORT_SLACK_MAX)) \
	  $(if $(REPORT_SPEF),REPORT_SPEF=$(abspath $(REPORT_SPEF))) \
	  REPORT_FILE=$(CURDIR)/$(call flow_dir,$*)/setup_classes_$(SETUP_STAGE).txt)
	@sed -n '1,/^setup_wns/p' $(call flow_dir,$*)/setup_classes_$(SETUP_STAGE).txt

# global route with its timing repair, where each attempt is judged before detailed routing
.PHONY: $(addprefix grt-,$(BUILDS))
$(addprefix grt-,$(BUILDS)): grt-%: synth-%
	$(call flow_through,$*,5_1_grt)

# nets across each side of the pinch between the arms and the corner, against the tracks
# there (PINCH_STAGE: 3_place or a later stage)
PINCH_STAGE ?= 3_place
.PHONY: $(addprefix pinch-report-,$(BUILDS))
$(addprefix pinch-report-,$(BUILDS)): pinch-report-%:
	@$(call flow_script,$*,flow/report_pinch.tcl,$(call flow_dir,$*)/pinch_$(PINCH_STAGE).txt,\
	  REPORT_STAGE=$(PINCH_STAGE) REPORT_FILE=$(CURDIR)/$(call flow_dir,$*)/pinch_$(PINCH_STAGE).txt)
	@cat $(call flow_dir,$*)/pinch_$(PINCH_STAGE).txt

# global and detailed route, antennas and fill
$(addprefix route-,$(BUILDS)): route-%: synth-%
	$(call flow_through,$*,5_3_fillcell)

# final database, DEF, netlist and GDS
$(addprefix final-,$(BUILDS)): final-%: synth-%
	$(call flow_through,$*,6_gds)
	@ls -l $(addprefix $(call flow_results,$*)/6_final.,gds def v)

$(addprefix picture-,$(BUILDS)): picture-%:
	@$(call flow_script,$*,flow/picture.tcl,doc/images/pum_$*_placed.png,\
	  OPENROAD_EXE=$$(command -v openroad) QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(CURDIR)/$(call flow_results,$*)/3_place.def "PICTURE_LAYERS=$(PICTURE_LAYERS_$(KIT_$*))" \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_FILE=$(CURDIR)/doc/images/pum_$*_placed.png)
	@ls -l doc/images/pum_$*_placed.png

# the placed layout with the spare groups and the revision tie pairs marked on two layers
# that carry nothing else in the picture
SPARE_PICTURE_MARKS_asap7 := M9 ^spare_ M8 ^u_regs\.revision_bit
SPARE_PICTURE_MARKS_sg13g2 := TopMetal2 ^spare_ TopMetal1 ^u_regs\.revision_bit
.PHONY: $(addprefix picture-spares-,$(BUILDS))
$(addprefix picture-spares-,$(BUILDS)): picture-spares-%:
	@$(call flow_script,$*,flow/picture.tcl,doc/images/pum_$*_spares.png,\
	  OPENROAD_EXE=$$(command -v openroad) QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(CURDIR)/$(call flow_results,$*)/3_place.def \
	  "PICTURE_MARKS=$(SPARE_PICTURE_MARKS_$(KIT_$*))" \
	  "PICTURE_LAYERS=$(filter-out ^%,$(SPARE_PICTURE_MARKS_$(KIT_$*)))" \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_FILE=$(CURDIR)/doc/images/pum_$*_spares.png)
	@ls -l doc/images/pum_$*_spares.png

# the routed layout, with the two top signal layers
$(addprefix picture-routed-,$(BUILDS)): picture-routed-%:
	@$(call flow_script,$*,flow/picture.tcl,doc/images/pum_$*_routed.png,\
	  OPENROAD_EXE=$$(command -v openroad) QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(CURDIR)/$(call flow_results,$*)/6_final.def "PICTURE_LAYERS=$(ROUTED_PICTURE_LAYERS_$(KIT_$*))" \
	  PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) PICTURE_FILE=$(CURDIR)/doc/images/pum_$*_routed.png)
	@ls -l doc/images/pum_$*_routed.png

# Every build through placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an unconnected supply pin or an illegal macro. The flow goes on to the
# legalized placement, a few seconds more, because only legal cells show that none lies in
# the notch. The placed netlist is then proven equal to the RTL.
ci-flow: $(addprefix ci-flow-,$(BUILDS))

$(addprefix ci-flow-,$(BUILDS)): ci-flow-%: synth-%
	$(call flow_through,$*,3_5_place_dp)
	@$(call flow_script,$*,flow/ci_checks.tcl,$(call flow_dir,$*)/ci_checks.txt,\
	  CHECK_STAGE=3_place CHECK_SDC=$(CURDIR)/constraints/func.sdc \
	  CHECK_RESULT=$(CURDIR)/$(call flow_dir,$*)/ci_checks.txt)
	@! grep -E '$(subst $() ,|,$(strip $(FLOW_NO_MATCH)))' $(call flow_logs,$*)/ci_checks.log \
	  || { echo "ci-flow: a constraint of constraints/func.sdc matches nothing"; exit 1; }
	$(call check_floorplan,$*,3_place)
	$(MAKE) --no-print-directory eq-$* NETLIST=$(call flow_results,$*)/3_place.v

# the 1.0 GHz build's placed layout with one register's D on a new input port that has no
# input delay, which the flow's check must fail by the register's name
CI_FAULT_BUILD := asap7
CI_FAULTS = $(CHECKS_DIR)/faults/unconstrained
.PHONY: ci-flow-fault
ci-flow-fault:
	@rm -rf $(CI_FAULTS) && mkdir -p $(CI_FAULTS)
	@$(call flow_script,$(CI_FAULT_BUILD),tests/cases/faults/unconstrained_odb.tcl,$(CI_FAULTS)/fault.txt,\
	  FAULT_STAGE=3_place FAULT_ODB=$(CURDIR)/$(CI_FAULTS)/unconstrained.odb FAULT_NOTE=$(CURDIR)/$(CI_FAULTS)/fault.txt)
	@cat $(CI_FAULTS)/fault.txt
	@if ( $(call flow_script,$(CI_FAULT_BUILD),flow/ci_checks.tcl,$(CI_FAULTS)/ci_checks.txt,\
	    RESULTS_DIR=$(CURDIR)/$(CI_FAULTS) LOG_DIR=$(CURDIR)/$(CI_FAULTS) REPORTS_DIR=$(CURDIR)/$(CI_FAULTS) \
	    CHECK_STAGE=unconstrained CHECK_SDC=$(CURDIR)/constraints/func.sdc \
	    CHECK_RESULT=$(CURDIR)/$(CI_FAULTS)/ci_checks.txt) ) > /dev/null 2>&1; then \
	  echo "ci-flow-fault FAIL: the check passed on $(CI_FAULTS)/unconstrained.odb"; exit 1; fi
	@grep -E '^(ci check failed|tie-driven endpoints:)' $(CI_FAULTS)/ci_checks.log
	@grep '^ci check failed' $(CI_FAULTS)/ci_checks.log | grep -q -F "$$(cut -d' ' -f2 $(CI_FAULTS)/fault.txt)" \
	  || { echo "ci-flow-fault FAIL: the check failed without naming $$(cut -d' ' -f2 $(CI_FAULTS)/fault.txt)"; exit 1; }
	@echo "ci-flow-fault PASS: the check failed on the unconstrained endpoint"

# the constraints and taps of the placed design, by the sign-off command's early run
$(addprefix early-,$(BUILDS)): early-%:
	signoff run signoff/pum_$*.toml --early $(call flow_results,$*)/3_place.def --out build/pum_$*/early -j $(FLOW_THREADS)

# the checks of every landing: model, bench and mutants on every level, the flow through
# placement, equivalence, and the early sign-off of the placed layouts
.PHONY: ci test
ci test:
	python3 scripts/ci.py

# Sign-off of every level, side by side, each run logging to build/signoff/LEVEL.log; every
# level runs even when another fails. Then the project's own checks. SIGNOFF_ARGS passes
# options such as --record.
# Sampled every 10 s, three runs of release 1.4 at -j 4 held up to 10 GB each and 24 GB
# together, on a machine of 48 GB that other work shares.
SIGNOFF_OWN ?=
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := $(addprefix pum_,$(BUILDS))
.PHONY: signoff signoff-own
signoff: $(addprefix final-,$(BUILDS))
	@mkdir -p build/signoff
	@failed=0; \
	jobs=; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level -j $(FLOW_THREADS) $(SIGNOFF_ARGS) \
	    > build/signoff/$$level.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== $$level"; grep -E '^(FAIL|OPEN)|^SIGNOFF' build/signoff/$$level.log || echo "$$level: no verdict"; \
	done; \
	$(MAKE) --no-print-directory signoff-own || failed=1; \
	exit $$failed

# Manufacturing test of a build: the two pattern sets of its final netlist, then the checks
# that read them. Every build runs side by side, each logging to build/test/BUILD.log.
.PHONY: $(addprefix test-patterns-,$(BUILDS)) test-patterns
$(addprefix test-patterns-,$(BUILDS)): test-patterns-%:
	@failed=0; \
	$(MAKE) --no-print-directory patterns-$* || exit 1; \
	$(MAKE) --no-print-directory pattern-sim-$* || failed=1; \
	$(MAKE) --no-print-directory parity-compare-$* || failed=1; \
	$(MAKE) --no-print-directory detect-check-$* || failed=1; \
	$(MAKE) --no-print-directory fault-universe-$* || failed=1; \
	$(MAKE) --no-print-directory redundancy-proof-$* || failed=1; \
	exit $$failed

test-patterns:
	@mkdir -p build/test
	@failed=0; \
	jobs=; \
	for build in $(BUILDS); do \
	  $(MAKE) --no-print-directory test-patterns-$$build > build/test/$$build.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	for build in $(BUILDS); do \
	  echo "== $$build"; grep -E 'PASS|FAIL|^  test coverage|^set ' build/test/$$build.log \
	    || echo "$$build: no verdict"; \
	done; \
	exit $$failed

# The checks of a landing on the manufacturing test: the generator's selftest, a short run of
# random patterns on the 1.0 GHz build's placed netlist with the serial simulation of its
# patterns, the parities and the fault universe, and the bad input of every pattern check.
CI_PATTERNS_BUILD := asap7
CI_PATTERN_CHECKS := pattern-sim parity-compare fault-universe pattern-sim-fault parity-compare-fault \
  detect-check-fault fault-universe-fault redundancy-proof-fault
ci_patterns_args = NETLIST=$(call flow_results,$(CI_PATTERNS_BUILD))/3_place.v \
  PATTERNS=$(PATTERNS_DIR)/short/pum_$(CI_PATTERNS_BUILD) PATTERN_SETS=full DFT_SETS=full
.PHONY: ci-patterns
ci-patterns:
	$(MAKE) --no-print-directory patterns-selftest
	$(MAKE) --no-print-directory patterns-short-$(CI_PATTERNS_BUILD)
	@failed=0; \
	$(foreach check,$(CI_PATTERN_CHECKS),$(MAKE) --no-print-directory $(check)-$(CI_PATTERNS_BUILD) \
	  $(ci_patterns_args) || failed=1; ) \
	exit $$failed

# The own checks take the RTL, for the resets and the clock gates, and the layouts: the
# floorplan check and the network's figures of the placed layouts, the clock arrival and
# slew at each corner, the scan shift through the final netlists, the Vt mix of the final
# ASAP7 layouts, TopMetal2 of the IHP GDS, equal latency from the reports, the compact
# build's layer parasitics fitted again to the 1.0 GHz build's sign-off, the hand-off views
# with the notch check, the views' port arcs against sign-off's, and the manufacturing test
# patterns of every final netlist with their checks.
signoff-own: $(SIGNOFF_OWN)
	@failed=0; \
	mkdir -p build/test; \
	$(MAKE) --no-print-directory test-patterns > build/test/test_patterns.log 2>&1 & \
	patterns=$$!; \
	$(MAKE) --no-print-directory xcheck || failed=1; \
	$(MAKE) --no-print-directory gating-check || failed=1; \
	$(foreach build,$(BUILDS),$(MAKE) --no-print-directory place-report-$(build) || failed=1; ) \
	$(foreach build,$(BUILDS),$(MAKE) --no-print-directory clock-report-$(build) || failed=1; ) \
	$(foreach build,$(BUILDS),$(MAKE) --no-print-directory scan-sim-$(build) \
	  NETLIST=$(call flow_results,$(build))/6_final.v || failed=1; ) \
	$(foreach build,$(filter-out sg13g2,$(BUILDS)),$(MAKE) --no-print-directory vt-mix \
	  DEF=$(call flow_results,$(build))/6_final.def || failed=1; ) \
	$(MAKE) --no-print-directory tm2-spacing || failed=1; \
	$(MAKE) --no-print-directory latency-equal || failed=1; \
	$(MAKE) --no-print-directory layer-rc-check || failed=1; \
	$(MAKE) --no-print-directory $(addprefix views-,$(BUILDS)) || failed=1; \
	$(foreach build,$(BUILDS),$(MAKE) --no-print-directory views-compare-$(build) \
	  VIEWS_SIGNOFF=build/signoff/pum_$(build) || failed=1; ) \
	wait $$patterns || failed=1; \
	cat build/test/test_patterns.log; \
	exit $$failed
