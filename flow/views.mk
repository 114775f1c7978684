# hand-off views of each build, from the final layout unless VIEWS_STAGE names another stage
# of the flow's results, or VIEWS_DEF gives a DEF or database. VIEWS_DIR names another folder
# for them.
VIEWS_STAGE ?= 6_final
VIEWS_DIR ?=

# corners: name, the flow variable that lists its Liberty files, and the factor on the
# extracted capacitance. The parasitics are extracted once, with the rules and via
# resistances that sign-off takes, and each corner scales the capacitance as sign-off does:
# IHP by 12% from the nominal rules, ASAP7, which has one set of rules, not at all.
VIEWS_CORNERS_asap7 := SS:WC_NLDM_LIB_FILES:1 TT:TC_NLDM_LIB_FILES:1 FF:BC_NLDM_LIB_FILES:1
VIEWS_CORNERS_sg13g2 := slow_1p08V_125C:SLOW_LIB_FILES:1.12 typ_1p20V_25C:TYP_LIB_FILES:1 \
  fast_1p32V_m40C:FAST_LIB_FILES:0.88
VIEWS_RULES_asap7 := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RULES_sg13g2 := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# ASAP7's technology LEF gives its vias no resistance. These are the ohms a cut that sign-off
# sets, the same as the platform's setRC.tcl up to V8. IHP's LEF has its own.
VIEWS_VIA_OHMS_asap7 := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
VIEWS_VIA_OHMS_sg13g2 :=

# Guard band of the models, in the unit of time of each kit's libraries (ps, ns). A model's
# tables are read linearly between their slew points, which put single port bits up to
# 0.9 ps (ASAP7) and 1.4 ps (IHP) on the optimistic side of sign-off's own timing of the same
# layouts (runs/views_against_signoff.rst).
VIEWS_GUARD_asap7 := 2
VIEWS_GUARD_sg13g2 := 0.003

# notch check: channel between the receiver and the L, in um, and the tower inputs
NOTCH_CHANNEL_asap7 := 2
NOTCH_CHANNEL_sg13g2 := 10
NOTCH_INPUTS := 291

views_dir = $(or $(VIEWS_DIR),build/views/pum_$(1))

# the abstract $(1) against each of the abstracts $(2), byte for byte
same_abstract = for abstract in $(2); do \
    test -f $$abstract || { echo "views: $$abstract, which the abstract must equal, is missing"; exit 1; }; \
    cmp -s $(1) $$abstract || { echo "views: the abstract $(1) differs from $$abstract"; exit 1; }; \
    echo "views: the abstract $(1) equals $$abstract"; \
  done

# one pin order for each kit, which the speed grade shares, and one for the compact build,
# whose pins stand elsewhere in the same order by edge as those of the 1.0 GHz build
PIN_ORDER_KITS := asap7 sg13g2 asap7_compact
pin_order_set = $(if $(filter asap7_compact,$(1)),asap7_compact,$(KIT_$(1)))
PIN_ORDER_SAME_asap7_compact := asap7
same_pin_order = awk -F, '!/^\#/ { print $$1 "," $$2 "," $$3 "," $$6 }' $(1)
# pins of $(2) against the order and layers of $(1), with copies in the folder $(3)
pin_order_compare = $(call same_pin_order,$(1)) > $(3)/order_wanted.csv; \
  $(call same_pin_order,$(2)) > $(3)/order_here.csv; \
  cmp -s $(3)/order_wanted.csv $(3)/order_here.csv \
  && echo "views: the pins of $(2) keep the order and layers of $(1)" \
  || { diff $(3)/order_wanted.csv $(3)/order_here.csv | head -4; \
       echo "views: the pins of $(2) differ in order or layer from $(1)"; exit 1; }
views_design = $(abspath $(or $(VIEWS_DEF),$(call flow_results,$(1))/$(VIEWS_STAGE).def))
views_def = $(strip $(if $(filter %.odb,$(call views_design,$(1))),$(call views_dir,$(1))/work/almere_pum.def,\
  $(call views_design,$(1))))
views_field = $(word $(2),$(subst :, ,$(1)))

# One script in the flow's environment, on the design that the variables above name. Its
# logs go to the flow's work folder, or to VIEWS_WORK, which keeps a rebuilt flow apart.
VIEWS_WORK ?=
views_work = $(abspath $(or $(VIEWS_WORK),$(call flow_dir,$(1))))
views_logs = $(call views_work,$(1))/logs/$(FLOW_PLATFORM_$(KIT_$(1)))/almere_pum/base
views_script = rm -f $(3); \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call views_work,$(1)) $(call flow_tool_args,$(1)) "SCAN_KEEP=$(scan_keep)" run \
  RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) \
  VIEWS_DESIGN=$(call views_design,$(1)) VIEWS_DIR=$(abspath $(call views_dir,$(1))) \
  VIEWS_TOOL_TCL=$(CURDIR)/tools/views.tcl $(4) > /dev/null; \
  test -s $(3) || { tail -20 $(call views_logs,$(1))/$(basename $(notdir $(2))).log; echo "$(2) did not finish"; exit 1; }

.PHONY: $(addprefix views-,$(BUILDS)) $(addprefix views-lef-,$(BUILDS)) \
  $(addprefix pin-order-,$(PIN_ORDER_KITS)) $(addprefix notch-check-,$(BUILDS)) \
  $(addprefix notch-check-fault-,$(BUILDS)) $(addprefix views-compare-,$(BUILDS)) \
  $(addprefix views-repeat-,$(BUILDS))

$(addprefix views-lef-,$(BUILDS)): views-lef-%:
	@test -f $(call views_design,$*) || { echo "views: $(call views_design,$*) is missing;" \
	  "route the build, or name a stage as VIEWS_STAGE=3_place"; exit 1; }
	@mkdir -p $(call views_dir,$*)
	@$(call views_script,$*,flow/views/abstract.tcl,$(call views_dir,$*)/almere_pum.lef)
	@grep "^abstract" $(call views_logs,$*)/abstract.log

# The timing views are written from the constraints without their driving cells, since the
# clock port's driver would enter every arc of the model. Each corner gets a session of its
# own, because with several corners loaded every view takes the slow clock-to-output.
# OpenROAD extracts the parasitics, as sign-off does. From the same rules the router's own
# extraction read 12% more capacitance than sign-off's on ASAP7 and 4% more on IHP, spread
# unevenly over the nets, and its models were up to 6 ps (ASAP7) and 24 ps (IHP) optimistic
# at the ports (runs/views_against_signoff.rst).
$(addprefix views-,$(BUILDS)): views-%: views-lef-% notch-check-%
	@awk '/^[ \t]*set_driving_cell/ { dropped++; next } { print } END { exit !dropped }' \
	  constraints/func.sdc > $(call views_dir,$*)/work/timing_views.sdc \
	  || { echo "views: constraints/func.sdc has no set_driving_cell line to leave out"; exit 1; }
	@$(call views_script,$*,flow/views/parasitics.tcl,$(call views_dir,$*)/work/parasitics.txt,\
	  OPENROAD_EXE=$$(command -v openroad) VIEWS_LAYOUT_DEF=$(call views_def,$*) VIEWS_RULES=$(VIEWS_RULES_$(KIT_$*)) \
	  "VIEWS_VIA_OHMS=$(VIEWS_VIA_OHMS_$(KIT_$*))" \
	  "VIEWS_SCALES=$(foreach corner,$(VIEWS_CORNERS_$(KIT_$*)),$(call views_field,$(corner),1) $(call views_field,$(corner),3))")
	@cat $(call views_dir,$*)/work/parasitics.txt
	@$(foreach corner,$(VIEWS_CORNERS_$(KIT_$*)),\
	  $(call views_script,$*,flow/views/timing.tcl,\
	    $(call views_dir,$*)/almere_pum_$(call views_field,$(corner),1).lib,\
	    VIEWS_CORNER=$(call views_field,$(corner),1) VIEWS_LIBRARIES=$(call views_field,$(corner),2) \
	    VIEWS_SDC=$(abspath $(call views_dir,$*))/work/timing_views.sdc VIEWS_GUARD=$(VIEWS_GUARD_$(KIT_$*)));)
	@$(call views_script,$*,flow/views/netlist.tcl,$(call views_dir,$*)/almere_pum.sdc,\
	  VIEWS_LIBRARIES=$(call views_field,$(firstword $(VIEWS_CORNERS_$(KIT_$*))),2) \
	  VIEWS_SDC=$(CURDIR)/constraints/func.sdc)
	@python3 flow/views/pin_order.py --def $(call views_def,$*) --kit $(call pin_order_set,$*) \
	  --out $(call views_dir,$*)/almere_pum_pins.csv --check doc/pins/pum_$(call pin_order_set,$*).csv \
	  || { echo "views: make pin-order-$(call pin_order_set,$*) writes the new order to doc/pins"; exit 1; }
	@$(if $(PIN_ORDER_SAME_$*),$(call pin_order_compare,doc/pins/pum_$(PIN_ORDER_SAME_$*).csv,\
	  $(call views_dir,$*)/almere_pum_pins.csv,$(call views_dir,$*)/work),true)
	@$(call same_abstract,$(call views_dir,$*)/almere_pum.lef,\
	  $(if $(SAME_OUTLINE_$*),build/views/pum_$(SAME_OUTLINE_$*)/almere_pum.lef))
	@gds=$(basename $(call views_design,$*)).gds; \
	  if [ -f $$gds ]; then python3 flow/views/gds_copy.py $$gds $(call views_dir,$*)/almere_pum.gds || exit 1; \
	  elif [ "$(notdir $(basename $(call views_design,$*)))" = 6_final ]; then \
	    echo "views: $$gds is missing"; exit 1; \
	  else rm -f $(call views_dir,$*)/almere_pum.gds; echo "views: no GDS beside $(call views_design,$*)"; fi
	@rm -f $(call views_dir,$*)/*_overlap.lef
	@cd $(call views_dir,$*) && sha256sum $(call views_design,$*) $$(ls almere_pum*) > manifest.txt
	@cat $(call views_dir,$*)/manifest.txt

# The set written a second time, from the design that its manifest names, into repeat/ beside
# it. Every file must come out with the checksum of the first.
$(addprefix views-repeat-,$(BUILDS)): views-repeat-%:
	@test -s $(call views_dir,$*)/manifest.txt \
	  || { echo "views-repeat-$*: make views-$* first"; exit 1; }
	@rm -rf $(call views_dir,$*)/repeat && mkdir -p $(call views_dir,$*)/repeat
	@$(MAKE) --no-print-directory views-$* VIEWS_DEF=$$(head -1 $(call views_dir,$*)/manifest.txt | cut -d' ' -f3) \
	  VIEWS_DIR=$(abspath $(call views_dir,$*))/repeat > $(call views_dir,$*)/repeat/views.log 2>&1 \
	  || { tail -20 $(call views_dir,$*)/repeat/views.log; echo "views-repeat-$*: the second build failed"; exit 1; }
	@cmp -s $(call views_dir,$*)/manifest.txt $(call views_dir,$*)/repeat/manifest.txt \
	  || { diff $(call views_dir,$*)/manifest.txt $(call views_dir,$*)/repeat/manifest.txt; \
	       echo "views-repeat-$* FAIL: the checksums of a second build differ in $(call views_dir,$*)"; exit 1; }
	@echo "views-repeat-$* PASS: $$(grep -c ' almere_pum' $(call views_dir,$*)/manifest.txt) views in" \
	  "$(call views_dir,$*) have the checksums of a second build"

# the compact build's pin order with two tower inputs swapped, which the comparison with the
# 1.0 GHz build's order must fail
PIN_ORDER_FAULTS = $(CHECKS_DIR)/faults/pin_order
.PHONY: views-pin-order-fault
views-pin-order-fault:
	@rm -rf $(PIN_ORDER_FAULTS) && mkdir -p $(PIN_ORDER_FAULTS)
	@awk -F, -v OFS=, '$$1 == "tower_in_data[0]" { $$1 = "tower_in_data[1]"; swapped++; print; next } \
	  $$1 == "tower_in_data[1]" { $$1 = "tower_in_data[0]"; swapped++ } { print } END { exit swapped != 2 }' \
	  doc/pins/pum_asap7_compact.csv > $(PIN_ORDER_FAULTS)/almere_pum_pins.csv \
	  || { echo "views-pin-order-fault FAIL: no tower_in_data[0] in doc/pins/pum_asap7_compact.csv"; exit 1; }
	@if ( $(call pin_order_compare,doc/pins/pum_asap7.csv,$(PIN_ORDER_FAULTS)/almere_pum_pins.csv,$(PIN_ORDER_FAULTS)) ); then \
	  echo "views-pin-order-fault FAIL: the comparison passed with two pins swapped"; exit 1; fi
	@echo "views-pin-order-fault PASS: the comparison failed with two pins swapped"

# the pin order of the layout, committed in doc/pins
$(addprefix pin-order-,$(PIN_ORDER_KITS)): pin-order-%: $(if $(filter %.odb,$(VIEWS_DEF)),views-lef-%)
	python3 flow/views/pin_order.py --def $(call views_def,$*) --kit $* --out doc/pins/pum_$*.csv

# The receiver block in the notch, nets to the 291 tower inputs, placement check, global and
# detailed routing. NOTCH_LEF takes another abstract in place of the views', and NOTCH_DIR
# another folder for the results.
NOTCH_DIR ?=
notch_dir = $(abspath $(or $(NOTCH_DIR),$(call views_dir,$(1))/notch))

$(addprefix notch-check-,$(BUILDS)): notch-check-%: $(if $(NOTCH_LEF),,views-lef-%)
	@rm -rf $(call notch_dir,$*)
	@python3 tests/notch/notch_top.py --block-lef $(or $(NOTCH_LEF),$(call views_dir,$*)/almere_pum.lef) \
	  --block-def $(call views_def,$*) --channel $(NOTCH_CHANNEL_$(KIT_$*)) --count $(NOTCH_INPUTS) \
	  --out $(call notch_dir,$*)
	@$(call views_script,$*,tests/notch/notch_check.tcl,$(call notch_dir,$*)/result.txt,\
	  NOTCH_BLOCK_LEF=$(abspath $(or $(NOTCH_LEF),$(call views_dir,$*)/almere_pum.lef)) NOTCH_DIR=$(call notch_dir,$*))
	@cat $(call notch_dir,$*)/result.txt

# The same check on the router's abstract as written, before the L outline is applied: it
# must fail on the overlap of the two blocks and on violations at the tower inputs.
$(addprefix notch-check-fault-,$(BUILDS)): notch-check-fault-%: views-lef-%
	@if $(MAKE) --no-print-directory notch-check-$* NOTCH_LEF=$(call views_dir,$*)/work/almere_pum_raw.lef \
	    NOTCH_DIR=$(call views_dir,$*)/notch_fault; then \
	  echo "notch-check-fault-$* FAIL: the check passed on $(call views_dir,$*)/work/almere_pum_raw.lef"; exit 1; fi
	@grep -q '^placement: ' $(call views_logs,$*)/notch_check.log \
	  && grep -q '^detailed route: [0-9]* violations' $(call views_logs,$*)/notch_check.log \
	  || { echo "notch-check-fault-$* FAIL: the check failed, but not on the overlap and the violations"; exit 1; }
	@echo "notch-check-fault-$* PASS: the check failed on the overlap and the violations"

# Port arcs of the models of every corner against the same paths in sign-off's own timing
# sessions of the same layout, from its output folder VIEWS_SIGNOFF, in both modes. The
# models are written from the functional constraints, and are held against the shift mode as
# well, since the chip times its scan chains with them. No arc may be optimistic: the models'
# guard band covers the linear reading of their tables between slew points
# (runs/views_against_signoff.rst).
VIEWS_SIGNOFF ?=
VIEWS_COMPARE_TOLERANCE := 0
views_corner_names = $(foreach corner,$(VIEWS_CORNERS_$(KIT_$(1))),$(call views_field,$(corner),1))
$(addprefix views-compare-,$(BUILDS)): views-compare-%:
	@python3 flow/views/compare_signoff.py --signoff $(or $(VIEWS_SIGNOFF),build/signoff/pum_$*) \
	  --views $(call views_dir,$*) --work $(call views_dir,$*)/compare --threads $(FLOW_THREADS) \
	  --tolerance $(VIEWS_COMPARE_TOLERANCE) --corners $(call views_corner_names,$*) \
	  --shift-corners $(call views_corner_names,$*)

# the speed grade's abstract against a copy of the 1.0 GHz build's with one tower input moved
# 0.036 um east, which must fail
VIEWS_ABSTRACT_FAULT_PIN := tower_in_data[0]
.PHONY: views-abstract-fault
views-abstract-fault:
	@rm -rf $(CHECKS_DIR)/faults/abstract && mkdir -p $(CHECKS_DIR)/faults/abstract
	@awk '$$1 == "PIN" { pin = $$2 } pin == "$(VIEWS_ABSTRACT_FAULT_PIN)" && $$1 == "RECT" && !moved { $$2 += 0.036; $$4 += 0.036; moved = 1 } \
	  { print } END { exit !moved }' build/views/pum_asap7/almere_pum.lef > $(CHECKS_DIR)/faults/abstract/almere_pum.lef \
	  || { echo "views-abstract-fault FAIL: no pin $(VIEWS_ABSTRACT_FAULT_PIN) in build/views/pum_asap7/almere_pum.lef"; exit 1; }
	@if ( $(call same_abstract,build/views/pum_asap7_1g1/almere_pum.lef,$(CHECKS_DIR)/faults/abstract/almere_pum.lef) ); then \
	  echo "views-abstract-fault FAIL: the abstracts compared equal with $(VIEWS_ABSTRACT_FAULT_PIN) moved"; exit 1; fi
	@echo "views-abstract-fault PASS: the abstract differs from a copy with $(VIEWS_ABSTRACT_FAULT_PIN) moved"

# The hand-off set of every build: each build's views as its manifest lists them, its test
# patterns with their fault lists and summary, the pin orders, the reference model with its
# vectors, and the integration notes with the test protocol. HANDOFF_VIEWS gives the views'
# folders in the order of BUILDS. Each set's views and patterns are written a second time
# first, and must agree.
HANDOFF_VIEWS ?= $(foreach kit,$(BUILDS),build/views/pum_$(kit))
HANDOFF_MANIFEST ?= build/views/handoff_manifest.txt
HANDOFF_FILES ?= doc/pins/*.csv model/*.py model/README.rst tests/cases/*.hex doc/integration.rst
handoff_sets = $(join $(addsuffix :,$(BUILDS)),$(HANDOFF_VIEWS))
.PHONY: handoff-manifest
handoff-manifest:
	@test $(words $(HANDOFF_VIEWS)) -eq $(words $(BUILDS)) \
	  || { echo "handoff: HANDOFF_VIEWS names $(words $(HANDOFF_VIEWS)) folders, not one for each of $(BUILDS)"; exit 1; }
	@$(foreach set,$(handoff_sets),\
	  $(MAKE) --no-print-directory views-repeat-$(call views_field,$(set),1) VIEWS_DIR=$(call views_field,$(set),2) \
	    || exit 1;)
	@$(MAKE) --no-print-directory -j $(words $(BUILDS)) $(addprefix patterns-repeat-,$(BUILDS))
	@mkdir -p $(dir $(HANDOFF_MANIFEST))
	@for views in $(HANDOFF_VIEWS); do \
	  grep -v ' /' $$views/manifest.txt | sed "s#  #  $$views/#"; \
	done > $(HANDOFF_MANIFEST)
	@$(foreach build,$(BUILDS),sha256sum $(addprefix $(PATTERNS_DIR)/pum_$(build)/,$(PATTERNS_FILES)) \
	  >> $(HANDOFF_MANIFEST) || exit 1;)
	@sha256sum $(HANDOFF_FILES) >> $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_MANIFEST)
