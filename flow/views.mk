# hand-off views of each build, from the final layout unless VIEWS_STAGE names another stage
# of the flow's results, or VIEWS_DEF gives a DEF or database
VIEWS_KITS := asap7 sg13g2
VIEWS_STAGE ?= 6_final

# corners: name, the flow variable that lists its Liberty files, extraction rules
# ASAP7 ships one set of extraction rules, so its three corners differ in the cells alone.
VIEWS_CORNERS_asap7 := \
  SS:WC_NLDM_LIB_FILES:$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  TT:TC_NLDM_LIB_FILES:$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  FF:BC_NLDM_LIB_FILES:$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_CORNERS_sg13g2 := \
  slow_1p08V_125C:SLOW_LIB_FILES:$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules \
  typ_1p20V_25C:TYP_LIB_FILES:$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.nom.magic.rules \
  fast_1p32V_m40C:FAST_LIB_FILES:$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.min.magic.rules

# notch check: channel between the receiver and the L, in um, and the tower inputs
NOTCH_CHANNEL_asap7 := 2
NOTCH_CHANNEL_sg13g2 := 10
NOTCH_INPUTS := 291

views_dir = build/views/pum_$(1)
views_design = $(abspath $(or $(VIEWS_DEF),$(call flow_results,$(1))/$(VIEWS_STAGE).def))
views_def = $(if $(filter %.odb,$(call views_design,$(1))),$(call views_dir,$(1))/work/almere_pum.def,\
  $(call views_design,$(1)))
views_field = $(word $(2),$(subst :, ,$(1)))

# one script in the flow's environment, on the design that the variables above name
views_script = $(call flow_script,$(1),$(2),$(3),VIEWS_DESIGN=$(call views_design,$(1)) \
  VIEWS_DIR=$(CURDIR)/$(call views_dir,$(1)) VIEWS_TOOL_TCL=$(CURDIR)/tools/views.tcl $(4))

.PHONY: $(addprefix views-,$(VIEWS_KITS)) $(addprefix views-lef-,$(VIEWS_KITS)) \
  $(addprefix pin-order-,$(VIEWS_KITS)) $(addprefix notch-check-,$(VIEWS_KITS))

$(addprefix views-lef-,$(VIEWS_KITS)): views-lef-%:
	@test -f $(call views_design,$*) || { echo "views: $(call views_design,$*) is missing;" \
	  "route the build, or name a stage as VIEWS_STAGE=3_place"; exit 1; }
	@mkdir -p $(call views_dir,$*)
	@$(call views_script,$*,flow/views/abstract.tcl,$(call views_dir,$*)/almere_pum.lef)
	@grep "^abstract" $(call flow_logs,$*)/abstract.log

# The timing views are written from the constraints without their driving cells, since the
# clock port's driver would enter every arc of the model. Each corner gets a session of its
# own, because with several corners loaded every view takes the slow clock-to-output.
$(addprefix views-,$(VIEWS_KITS)): views-%: views-lef-% notch-check-%
	@awk '/^[ \t]*set_driving_cell/ { dropped++; next } { print } END { exit !dropped }' \
	  constraints/func.sdc > $(call views_dir,$*)/work/timing_views.sdc \
	  || { echo "views: constraints/func.sdc has no set_driving_cell line to leave out"; exit 1; }
	@$(foreach corner,$(VIEWS_CORNERS_$*),\
	  $(call views_script,$*,flow/views/timing.tcl,\
	    $(call views_dir,$*)/almere_pum_$(call views_field,$(corner),1).lib,\
	    VIEWS_CORNER=$(call views_field,$(corner),1) \
	    VIEWS_LIBRARIES=$(call views_field,$(corner),2) VIEWS_RULES=$(call views_field,$(corner),3) \
	    VIEWS_SDC=$(CURDIR)/$(call views_dir,$*)/work/timing_views.sdc);)
	@$(call views_script,$*,flow/views/netlist.tcl,$(call views_dir,$*)/almere_pum.sdc,\
	  VIEWS_LIBRARIES=$(call views_field,$(firstword $(VIEWS_CORNERS_$*)),2) \
	  VIEWS_SDC=$(CURDIR)/constraints/func.sdc)
	@python3 flow/views/pin_order.py --def $(call views_def,$*) --kit $* \
	  --out $(call views_dir,$*)/almere_pum_pins.csv --check doc/pins/pum_$*.csv \
	  || { echo "views: make pin-order-$* writes the new order to doc/pins"; exit 1; }
	@gds=$(basename $(call views_design,$*)).gds; \
	  if [ -f $$gds ]; then cp $$gds $(call views_dir,$*)/almere_pum.gds; \
	  elif [ "$(notdir $(basename $(call views_design,$*)))" = 6_final ]; then \
	    echo "views: $$gds is missing"; exit 1; \
	  else rm -f $(call views_dir,$*)/almere_pum.gds; echo "views: no GDS beside $(call views_design,$*)"; fi
	@cd $(call views_dir,$*) \
	  && sha256sum $(call views_design,$*) $$(ls almere_pum* *_overlap.lef 2>/dev/null) > manifest.txt
	@cat $(call views_dir,$*)/manifest.txt

# the pin order of the layout, committed in doc/pins
$(addprefix pin-order-,$(VIEWS_KITS)): pin-order-%: $(if $(filter %.odb,$(VIEWS_DEF)),views-lef-%)
	python3 flow/views/pin_order.py --def $(call views_def,$*) --kit $* --out doc/pins/pum_$*.csv

# The receiver block in the notch, nets to the 291 tower inputs, placement check, global and
# detailed routing. NOTCH_LEF takes another abstract in place of the views'.
$(addprefix notch-check-,$(VIEWS_KITS)): notch-check-%: $(if $(NOTCH_LEF),,views-lef-%)
	@rm -rf $(call views_dir,$*)/notch
	@python3 tests/notch/notch_top.py --block-lef $(or $(NOTCH_LEF),$(call views_dir,$*)/almere_pum.lef) \
	  --block-def $(call views_def,$*) --channel $(NOTCH_CHANNEL_$*) --count $(NOTCH_INPUTS) \
	  --out $(call views_dir,$*)/notch
	@$(call views_script,$*,tests/notch/notch_check.tcl,$(call views_dir,$*)/notch/result.txt,\
	  NOTCH_BLOCK_LEF=$(abspath $(or $(NOTCH_LEF),$(call views_dir,$*)/almere_pum.lef)) \
	  "NOTCH_TECH_LEF=$$(ls $(CURDIR)/$(call views_dir,$*)/*_overlap.lef 2>/dev/null)")
	@cat $(call views_dir,$*)/notch/result.txt
