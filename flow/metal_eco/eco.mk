# Revision B is a change of metal alone on each revision A layout. Its logic is mapped by hand
# onto spare cells in eco/change_BUILD.tsv, and the stage below rewires the spares and
# routes the changed nets below the held layers, with every other net held as it is.
METAL_ECO_BUILDS := $(RELEASED_BUILDS)

# held layers, which keep every shape, and the layers that new wiring may use
METAL_ECO_HELD_asap7 := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
METAL_ECO_HELD_sg13g2 := Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
METAL_ECO_LAYERS_asap7 := M2-M4
METAL_ECO_LAYERS_sg13g2 := Metal2-Metal3

METAL_ECO_LEF_asap7 = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL_ECO_LEF_sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# A spare is free while its inputs hang on tie cells; its clock, scan and reset pins stay.
METAL_ECO_TIES_asap7 := TIE*
METAL_ECO_TIES_sg13g2 := sg13g2_tie*
METAL_ECO_KEEP_PINS_asap7 := CLK SE SI
METAL_ECO_KEEP_PINS_sg13g2 := CLK SCE SCD RESET_B

# The pins that move onto a change's flop, such as the event counter's step inputs, start
# the long paths of the change, so the wire to them weighs three times in the choice of
# spares.
METAL_ECO_MOVE_WEIGHT := 3

# A tap on a wire shorter than four tracks puts its via beside the wire's own vias.
METAL_ECO_SHORT_WIRE_asap7 := 0.144
METAL_ECO_SHORT_WIRE_sg13g2 := 1.68

# METAL_ECO_START names a folder with another start layout (6_final.def, .odb and .sdc) in
# place of the build's own revision A results.
METAL_ECO_START ?=
metal_eco_start = $(or $(METAL_ECO_START),$(call flow_results,$(1)))
metal_eco_dir = build/pum_$(1)_metal_eco/eco
metal_eco_results = $(call flow_dir,$(1))/results/$(FLOW_PLATFORM_$(KIT_$(1)))/almere_pum/metal_eco
metal_eco_logs = $(call flow_dir,$(1))/logs/$(FLOW_PLATFORM_$(KIT_$(1)))/almere_pum/metal_eco
metal_eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(call flow_dir,$(1)) FLOW_VARIANT=metal_eco $(call flow_tool_args,$(1)) "SCAN_KEEP=$(scan_keep)"

# one session of the router's tool on a DEF; its output file tells that it ran to the end
metal_eco_session = rm -f $(4); \
  $(call metal_eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco/$(2).tcl RUN_LOG_NAME_STEM=metal_eco_$(3) \
    $(5) > /dev/null; \
  test -s $(4) || { tail -20 $(call metal_eco_logs,$(1))/metal_eco_$(3).log; echo "metal-eco: $(3) did not finish"; exit 1; }

metal_eco_python = python3 flow/metal_eco/$(2).py --lef $(METAL_ECO_LEF_$(KIT_$(1))) --held $(METAL_ECO_HELD_$(KIT_$(1)))

# a routing pass: hold.py writes the scratch layout, the router routes it, splice.py puts
# the routed nets' wiring into the layout
metal_eco_pass = $(call metal_eco_python,$(1),hold) --def $(call metal_eco_dir,$(1))/$(3).def --mode $(2) \
    --changed $(call metal_eco_dir,$(1))/changed.tsv --out $(call metal_eco_dir,$(1))/$(2)_scratch.def \
    --taps $(call metal_eco_dir,$(1))/taps.tsv --short-wire $(METAL_ECO_SHORT_WIRE_$(KIT_$(1))) $(6) && \
  $(call metal_eco_session,$(1),route,$(2),$(call metal_eco_dir,$(1))/$(2)_routed.def,\
    METAL_ECO_SCRATCH=$(CURDIR)/$(call metal_eco_dir,$(1))/$(2)_scratch.def \
    METAL_ECO_LAYERS=$(METAL_ECO_LAYERS_$(KIT_$(1))) METAL_ECO_DRC=$(CURDIR)/$(call metal_eco_dir,$(1))/$(2)_route.rpt \
    METAL_ECO_ROUTED=$(CURDIR)/$(call metal_eco_dir,$(1))/$(2)_routed.def) && \
  $(call metal_eco_python,$(1),splice) --def $(call metal_eco_dir,$(1))/$(3).def --mode $(2) \
    --routed $(call metal_eco_dir,$(1))/$(2)_routed.def --changed $(call metal_eco_dir,$(1))/changed.tsv \
    --taps $(call metal_eco_dir,$(1))/taps.tsv --out $(call metal_eco_dir,$(1))/$(4).def \
    --report $(call metal_eco_dir,$(1))/$(2)_splice.txt

# the rule check of a layout, which fails on any violation or wiring fault
metal_eco_check = $(call metal_eco_session,$(1),check,check_$(2),$(call metal_eco_dir,$(1))/$(2)_check.txt,\
    METAL_ECO_LAYOUT=$(CURDIR)/$(call metal_eco_dir,$(1))/$(2).def \
    METAL_ECO_DRC=$(CURDIR)/$(call metal_eco_dir,$(1))/$(2)_drc.rpt \
    METAL_ECO_RESULT=$(CURDIR)/$(call metal_eco_dir,$(1))/$(2)_check.txt)

.PHONY: $(addprefix metal-eco-,$(METAL_ECO_BUILDS)) $(addprefix metal-eco-frozen-,$(METAL_ECO_BUILDS)) \
  $(addprefix metal-eco-slack-,$(METAL_ECO_BUILDS))

# Spares are chosen and the connections changed on the start DEF, each old connection cut
# back to where the rest of its net goes on. New pins are linked to their nets' old wiring
# below the held layers with every other net held, and nets that the rule check then
# faults are routed again alone. The final database, netlist, parasitics and GDS are
# written from the result by the flow's own last steps, as a flow variant of its own.
$(addprefix metal-eco-,$(METAL_ECO_BUILDS)): metal-eco-%: $(if $(METAL_ECO_START),,final-%)
	@rm -rf $(call metal_eco_dir,$*) && mkdir -p $(call metal_eco_dir,$*)
	@start=$$(date +%s); \
	$(call metal_eco_python,$*,choose) --def $(call metal_eco_start,$*)/6_final.def --change eco/change_$*.tsv \
	  --tie '$(METAL_ECO_TIES_$(KIT_$*))' --keep-pins $(METAL_ECO_KEEP_PINS_$(KIT_$*)) --move-weight $(METAL_ECO_MOVE_WEIGHT) \
	  --edits $(call metal_eco_dir,$*)/edits.tsv --report $(call metal_eco_dir,$*)/choose.txt && \
	$(call metal_eco_python,$*,patch) --def $(call metal_eco_start,$*)/6_final.def \
	  --edits $(call metal_eco_dir,$*)/edits.tsv --out $(call metal_eco_dir,$*)/patched.def \
	  --changed $(call metal_eco_dir,$*)/changed.tsv --report $(call metal_eco_dir,$*)/patch.txt && \
	$(call metal_eco_pass,$*,link,patched,linked) && \
	$(call metal_eco_check,$*,linked) && \
	if grep -q '^clean' $(call metal_eco_dir,$*)/linked_check.txt; then \
	  cp $(call metal_eco_dir,$*)/linked.def $(call metal_eco_dir,$*)/eco.def; \
	else \
	  $(call metal_eco_pass,$*,repair,linked,eco,--faults $(call metal_eco_dir,$*)/linked_check.txt) && \
	  $(call metal_eco_check,$*,eco) && \
	  { grep -q '^clean' $(call metal_eco_dir,$*)/eco_check.txt \
	    || { cat $(call metal_eco_dir,$*)/eco_check.txt; echo "metal-eco: the routed layout breaks rules"; exit 1; }; }; \
	fi && \
	rm -rf $(call metal_eco_results,$*) && mkdir -p $(call metal_eco_results,$*) && \
	cp $(call metal_eco_start,$*)/6_final.sdc $(call metal_eco_results,$*)/6_1_fill.sdc && \
	$(call metal_eco_session,$*,final,final,$(call metal_eco_results,$*)/6_1_fill.odb,\
	  METAL_ECO_START_ODB=$(CURDIR)/$(call metal_eco_start,$*)/6_final.odb \
	  METAL_ECO_DEF=$(CURDIR)/$(call metal_eco_dir,$*)/eco.def) && \
	$(call metal_eco_flow,$*) do-6_report do-gds > $(call metal_eco_dir,$*)/final.log 2>&1 && \
	for view in def gds v odb spef; do cp $(call metal_eco_results,$*)/6_final.$$view $(call metal_eco_dir,$*)/ || exit 1; done && \
	cp $(call metal_eco_results,$*)/6_1_fill.sdc $(call metal_eco_dir,$*)/6_final.sdc && \
	echo "metal-eco-$*: $$(( $$(date +%s) - start )) s" \
	  || { tail -5 $(call metal_eco_dir,$*)/final.log 2>/dev/null; exit 1; }
	@cat $(call metal_eco_dir,$*)/choose.txt | grep -v '^layers'
	@cat $(call metal_eco_dir,$*)/*_check.txt
	@ls -l $(addprefix $(call metal_eco_dir,$*)/6_final.,def gds v)

# The sign-off configuration of the level, or METAL_ECO_CONFIG while another stands in.
metal_eco_config = $(or $(METAL_ECO_CONFIG),signoff/pum_$(1)_metal_eco.toml)

# the ECO layout against revision A, before any timing run
$(addprefix metal-eco-frozen-,$(METAL_ECO_BUILDS)): metal-eco-frozen-%:
	signoff run $(call metal_eco_config,$*) --only frozen --out build/so_$*_metal_eco_frozen -v

# setup and hold with sign-off's own extraction of the ECO layout
$(addprefix metal-eco-slack-,$(METAL_ECO_BUILDS)): metal-eco-slack-%: metal-eco-frozen-%
	signoff run $(call metal_eco_config,$*) --only slack --out build/so_$*_metal_eco_slack

# the same on revision A, as the reference of the path report below (METAL_ECO_BEFORE_CONFIG
# while the level's own configuration does not judge the start layout)
metal_eco_before_config = $(or $(METAL_ECO_BEFORE_CONFIG),signoff/pum_$(1).toml)
.PHONY: $(addprefix metal-eco-slack-before-,$(METAL_ECO_BUILDS)) $(addprefix metal-eco-paths-,$(METAL_ECO_BUILDS))
$(addprefix metal-eco-slack-before-,$(METAL_ECO_BUILDS)): metal-eco-slack-before-%:
	signoff run $(call metal_eco_before_config,$*) --only slack --out build/so_$*_metal_eco_before

# Worst setup and hold paths into the event counter, its clock gate and the change's flops,
# on revision A and on the ECO layout, at the slow and fast corners, each timed with the
# parasitics of its own sign-off run.
METAL_ECO_SPEF_slow_asap7 := SS
METAL_ECO_SPEF_fast_asap7 := FF
METAL_ECO_SPEF_slow_sg13g2 := slow_1p08V_125C
METAL_ECO_SPEF_fast_sg13g2 := fast_1p32V_m40C

metal_eco_paths = rm -f $(6); \
  $(call metal_eco_flow,$(1)) CORNERS=$(3) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco/report_paths.tcl \
    RUN_LOG_NAME_STEM=metal_eco_paths_$(2)_$(3) METAL_ECO_ODB=$(CURDIR)/$(4) METAL_ECO_SPEF=$(CURDIR)/$(5) \
    "METAL_ECO_FLOPS=$$(awk '$$3 == "flop" {print $$4}' $(call metal_eco_dir,$(1))/choose.txt)" \
    REPORT_FILE=$(CURDIR)/$(6) > /dev/null; \
  test -s $(6) || { echo "metal-eco-paths: no report of $(2) at $(3)"; exit 1; }

# With METAL_ECO_PATHS_SIGNOFF=1 the parasitics come from the levels' whole sign-off runs in
# build/signoff instead.
metal_eco_paths_before = $(if $(METAL_ECO_PATHS_SIGNOFF),build/signoff/pum_$(1),build/so_$(1)_metal_eco_before)
metal_eco_paths_after = $(if $(METAL_ECO_PATHS_SIGNOFF),build/signoff/pum_$(1)_metal_eco,build/so_$(1)_metal_eco_slack)

$(addprefix metal-eco-paths-,$(METAL_ECO_BUILDS)): metal-eco-paths-%:
	@for corner in slow fast; do \
	  spef=$$(test $$corner = slow && echo $(METAL_ECO_SPEF_slow_$(KIT_$*)) || echo $(METAL_ECO_SPEF_fast_$(KIT_$*))); \
	  before=$(call metal_eco_start,$*)/6_final.odb; \
	  after=$(call metal_eco_dir,$*)/6_final.odb; \
	  $(call metal_eco_paths,$*,before,$$corner,$$before,$(call metal_eco_paths_before,$*)/parasitics/$$spef.spef,$(call metal_eco_dir,$*)/paths_before_$$corner.txt) && \
	  $(call metal_eco_paths,$*,after,$$corner,$$after,$(call metal_eco_paths_after,$*)/parasitics/$$spef.spef,$(call metal_eco_dir,$*)/paths_after_$$corner.txt) || exit 1; \
	  for when in before after; do \
	    echo "== $$when $$corner"; \
	    grep -A10 '^== ' $(call metal_eco_dir,$*)/paths_$${when}_$$corner.txt | grep -E '^== |(MET|VIOLATED)' | head -12; \
	  done; \
	done

# The splice on a routed scratch layout in which one linked net has a wire on a held
# layer: it must refuse the layout, naming that net.
METAL_ECO_FAULT_NET ?= eco_link_0
METAL_ECO_FAULT_LAYER_asap7 := M5
METAL_ECO_FAULT_LAYER_sg13g2 := Metal4
.PHONY: $(addprefix metal-eco-splice-fault-,$(METAL_ECO_BUILDS))
$(addprefix metal-eco-splice-fault-,$(METAL_ECO_BUILDS)): metal-eco-splice-fault-%:
	@mkdir -p $(call metal_eco_dir,$*)/faults
	@python3 tests/cases/faults/held_wire_def.py --def $(call metal_eco_dir,$*)/link_routed.def \
	  --net $(METAL_ECO_FAULT_NET) --layer $(METAL_ECO_FAULT_LAYER_$(KIT_$*)) --out $(call metal_eco_dir,$*)/faults/link_routed.def
	@parent=$$(awk -F '\t' '$$1 == "$(METAL_ECO_FAULT_NET)" {print $$2}' $(call metal_eco_dir,$*)/taps.tsv | tr -d '\\'); \
	if output=$$($(call metal_eco_python,$*,splice) --def $(call metal_eco_dir,$*)/patched.def --mode link \
	    --routed $(call metal_eco_dir,$*)/faults/link_routed.def --changed $(call metal_eco_dir,$*)/changed.tsv \
	    --taps $(call metal_eco_dir,$*)/taps.tsv --out $(call metal_eco_dir,$*)/faults/linked.def \
	    --report $(call metal_eco_dir,$*)/faults/splice.txt 2>&1); then \
	  echo "metal-eco-splice-fault-$* FAIL: the splice took a wire on a held layer"; exit 1; fi; \
	echo "$$output"; \
	echo "$$output" | grep -q -F "splice: $$parent would change" \
	  || { echo "metal-eco-splice-fault-$* FAIL: the splice failed without naming $$parent"; exit 1; }; \
	echo "metal-eco-splice-fault-$* PASS: the splice refused a wire on $(METAL_ECO_FAULT_LAYER_$(KIT_$*))"
