# Release 1.1 is a functional ECO on the layouts of release 1.0. The RTL, model, test
# inputs and bench of release 1.1 are patches in eco/, applied in this order to a copy of
# the release's files, so that the release itself still rebuilds from this checkout.
ECO_PATCHES := $(wildcard $(addprefix eco/,rtl.patch model.patch cases.patch bench.patch))
ECO_COPIED := rtl tb model tests/cases constraints tools/synth.tcl
ECO_SOURCE := build/eco/source

.PHONY: eco-source eco-inputs
eco-source: $(ECO_SOURCE)/patched.sha256

# The stamp holds the checksums of the copied files and the patches, and the copy is
# made again only when one of them changes.
$(ECO_SOURCE)/inputs.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $$(find $(ECO_COPIED) -type f | sort) > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO_SOURCE)/patched.sha256: $(ECO_SOURCE)/inputs.sha256
	@rm -rf $(@D)/copy && mkdir -p $(@D)/copy
	@cp -r --parents $(ECO_COPIED) $(@D)/copy/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(@D)/copy --no-backup-if-mismatch < $(CURDIR)/$$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@find $(@D)/copy -name '*.orig' -o -name '*.rej' | grep . && { echo "eco-source: stray patch output"; exit 1; } || true
	@for item in $(ECO_COPIED); do rm -rf $(@D)/$$item; done
	@cd $(@D)/copy && cp -r --parents $(ECO_COPIED) ..
	@rm -rf $(@D)/copy
	@cd $(@D) && sha256sum $$(find $(ECO_COPIED) -type f | sort) > patched.sha256
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(@D)"

eco-inputs:

# The ECO stage on the release's final database. Its steps save eco_1_cones, eco_2_netlist,
# eco_3_place and eco_4_repair in the results folder of the flow variant eco, and the
# routed, filled database as 6_1_fill, from which the flow's own last steps write the final
# database, DEF, netlist, parasitics and GDS.
ECO_KITS := asap7 sg13g2
# the library's bound on any output's fanout, which the clock leaves obey too
ECO_MAX_FANOUT_sg13g2 := 8
eco_dir = build/eco/pum_$(1)
eco_results = $(call flow_dir,$(1))/results/$(FLOW_PLATFORM_$(1))/almere_pum/eco
eco_logs = $(call flow_dir,$(1))/logs/$(FLOW_PLATFORM_$(1))/almere_pum/eco
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(call flow_dir,$(1)) FLOW_VARIANT=eco $(call flow_tool_args,$(1)) "SCAN_KEEP=$(scan_keep)"
eco_script = rm -f $(call eco_results,$(1))/$(3); \
  $(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco/$(2).tcl RUN_LOG_NAME_STEM=eco_$(2) \
  ECO_EDITS=$(CURDIR)/$(call eco_dir,$(1))/cones/edits.tcl ECO_REPORT=$(CURDIR)/$(call eco_dir,$(1))/eco.txt \
  ECO_REMOVED=$(CURDIR)/$(call eco_dir,$(1))/removed.tsv ECO_LEAVES=$(CURDIR)/$(call eco_dir,$(1))/leaves.txt \
  ECO_MAX_FANOUT=$(ECO_MAX_FANOUT_$(1)) \
  > /dev/null; \
  test -s $(call eco_results,$(1))/$(3) || { tail -30 $(call eco_logs,$(1))/eco_$(2).log; echo "eco: $(2) did not finish"; exit 1; }

# clock arrival of the new leaves against the spread of the register file's leaves, at one
# corner a session, on the given database; the check on the final layout fails the stage on
# a new leaf outside the spread
eco_leaf_report = rm -f $(5); \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/$(call flow_dir,$(1)) FLOW_VARIANT=$(2) $(call flow_tool_args,$(1)) \
    "SCAN_KEEP=$(scan_keep)" CORNERS=$(4) run RUN_SCRIPT=$(CURDIR)/flow/eco/report_leaves.tcl \
    RUN_LOG_NAME_STEM=eco_leaves_$(4) ECO_DB=$(3) ECO_PARASITICS=$(if $(filter 6_final.odb,$(3)),extract,placement) \
    ECO_LEAVES=$(CURDIR)/$(call eco_dir,$(1))/leaves.txt REPORT_FILE=$(CURDIR)/$(5) > /dev/null; \
  test -s $(5) && tail -1 $(5) | grep -q '^new_leaves_outside_spread' \
    || { echo "eco: no leaf report of $(2) $(3) at $(4)"; exit 1; }
eco_leaf_check = for corner in slow fast; do \
    $(call eco_leaf_report,$(1),eco,6_final.odb,$$corner,$(call eco_dir,$(1))/leaves_eco_$$corner.tsv); \
    grep -q '^new_leaves_outside_spread.0$$' $(call eco_dir,$(1))/leaves_eco_$$corner.tsv \
      || { column -t -s "$$(printf '\t')" $(call eco_dir,$(1))/leaves_eco_$$corner.tsv; \
           echo "eco: a new clock leaf lies outside the register file's spread at $$corner"; exit 1; }; \
  done

# The leaf check on two bad inputs of the final layout: a leaf of the pclk tree listed as a
# new leaf, which lies outside the register file's spread, and parasitics without the
# clock nets' wires. Each must stop the check.
.PHONY: $(addprefix eco-leaves-fault-,$(ECO_KITS))
$(addprefix eco-leaves-fault-,$(ECO_KITS)): eco-leaves-fault-%:
	@mkdir -p $(call eco_dir,$*)/faults
	@python3 -c "import sys; sys.stdout.write(''.join(l for l in open(sys.argv[1]) if l.split('\t')[1] != 'new'))" \
	  $(call eco_dir,$*)/leaves.txt > $(call eco_dir,$*)/faults/leaves.txt
	@net=$$(grep -o '^ *- clknet_leaf_[^ ]*pclk ' $(call eco_results,$*)/6_final.def | head -1 | tr -d ' -'); \
	  test -n "$$net" || { echo "eco-leaves-fault: no leaf of the pclk tree"; exit 1; }; \
	  printf '%s\tnew\t-\t-\n' "$$net" >> $(call eco_dir,$*)/faults/leaves.txt
	@if $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
	    WORK_HOME=$(CURDIR)/$(call flow_dir,$*) FLOW_VARIANT=eco $(call flow_tool_args,$*) "SCAN_KEEP=$(scan_keep)" \
	    CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco/report_leaves.tcl RUN_LOG_NAME_STEM=eco_leaves_fault \
	    ECO_DB=6_final.odb ECO_PARASITICS=extract ECO_LEAVES=$(CURDIR)/$(call eco_dir,$*)/faults/leaves.txt \
	    REPORT_FILE=$(CURDIR)/$(call eco_dir,$*)/faults/outside.tsv > /dev/null 2>&1 \
	    && grep -q '^new_leaves_outside_spread.0$$' $(call eco_dir,$*)/faults/outside.tsv; then \
	  echo "eco-leaves-fault-$* FAIL: a pclk leaf passed as a new leaf"; exit 1; fi
	@python3 flow/eco/fault_spef.py --spef $(call eco_results,$*)/6_final.spef --pattern '^clknet_leaf' \
	  --out $(call eco_dir,$*)/faults/no_clock.spef
	@if $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
	    WORK_HOME=$(CURDIR)/$(call flow_dir,$*) FLOW_VARIANT=eco $(call flow_tool_args,$*) "SCAN_KEEP=$(scan_keep)" \
	    CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco/report_leaves.tcl RUN_LOG_NAME_STEM=eco_leaves_fault \
	    ECO_DB=6_final.odb ECO_PARASITICS=extract ECO_LEAVES=$(CURDIR)/$(call eco_dir,$*)/leaves.txt \
	    ECO_SPEF=$(CURDIR)/$(call eco_dir,$*)/faults/no_clock.spef \
	    REPORT_FILE=$(CURDIR)/$(call eco_dir,$*)/faults/unannotated.tsv > /dev/null 2>&1; then \
	  echo "eco-leaves-fault-$* FAIL: the leaf report ran without the clock nets' parasitics"; exit 1; fi
	@echo "eco-leaves-fault-$* PASS: the leaf check failed on a pclk leaf and on parasitics without clock wires"

# No released cell may move, change its master or go, but the dead logic that the edits
# list; the check's result file ends with its verdict.
eco_check = rm -f $(3); \
  $(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco/check_release.tcl RUN_LOG_NAME_STEM=eco_check \
  ECO_CHECK_ODB=$(2) ECO_CHECK_RESULT=$(CURDIR)/$(3) ECO_REMOVED=$(CURDIR)/$(call eco_dir,$(1))/removed.tsv \
  > /dev/null; cat $(3) 2>/dev/null; grep -q '^eco check PASS' $(3)

.PHONY: $(addprefix eco-,$(ECO_KITS)) $(addprefix eco-cones-,$(ECO_KITS)) $(addprefix eco-check-fault-,$(ECO_KITS))
$(addprefix eco-,$(ECO_KITS)): eco-%: $(call eco_dir,%)/eco.sha256
	@grep -v '^leaf' $(call eco_dir,$*)/eco.txt
	@ls -l $(addprefix $(call eco_results,$*)/6_final.,odb def v gds)

# registers whose function changed, and their new cones, found again only when a netlist,
# the release's layout or the script changes
$(addprefix eco-cones-,$(ECO_KITS)): eco-cones-%: eco-synth-% final-%
	@mkdir -p $(call eco_dir,$*)/cones
	@sha256sum build/pum_$*/synth/almere_pum.v $(call eco_dir,$*)/synth/almere_pum.v \
	  $(call flow_results,$*)/6_final.v flow/eco/cones.py flow/eco/netlist.py > $(call eco_dir,$*)/cones/inputs.sha256.new
	@if cmp -s $(call eco_dir,$*)/cones/inputs.sha256.new $(call eco_dir,$*)/cones/inputs.sha256 \
	    && test -s $(call eco_dir,$*)/cones/edits.tcl; then rm $(call eco_dir,$*)/cones/inputs.sha256.new; else \
	  python3 flow/eco/cones.py --kit $* --released build/pum_$*/synth/almere_pum.v \
	    --patched $(call eco_dir,$*)/synth/almere_pum.v --final $(call flow_results,$*)/6_final.v \
	    --edits $(call eco_dir,$*)/cones/edits.tcl --report $(call eco_dir,$*)/cones/report.txt \
	  && mv $(call eco_dir,$*)/cones/inputs.sha256.new $(call eco_dir,$*)/cones/inputs.sha256; fi

# The stage runs again when the release's layout, the edits or a script of the stage change.
$(call eco_dir,%)/eco.sha256: eco-cones-%
	@{ sha256sum $(call flow_results,$*)/6_final.def $(call eco_dir,$*)/cones/edits.tcl \
	    $(addprefix flow/eco/,edit.tcl repair.tcl route.tcl check_release.tcl report_leaves.tcl) \
	    flow/$*/config.mk flow/global_route.tcl constraints/func.sdc; } > $@.new
	@if cmp -s $@.new $@ && test -s $(call eco_results,$*)/6_final.gds; then rm $@.new; else \
	  rm -rf $(call eco_results,$*) $(call eco_logs,$*) && mkdir -p $(call eco_results,$*) && \
	  cp $(call flow_results,$*)/6_final.odb $(call eco_results,$*)/6_0_release.odb && \
	  cp $(call flow_results,$*)/6_final.sdc $(call eco_results,$*)/6_0_release.sdc && \
	  cp $(call flow_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_1_fill.sdc && \
	  rm -f $(call eco_dir,$*)/eco.txt && \
	  $(call eco_script,$*,edit,eco_3_place.odb) && \
	  $(call eco_script,$*,repair,eco_4_repair.odb) && \
	  $(call eco_check,$*,eco_4_repair.odb,$(call eco_dir,$*)/check.txt) && \
	  $(call eco_script,$*,route,6_1_fill.odb) && \
	  $(call eco_check,$*,6_1_fill.odb,$(call eco_dir,$*)/check.txt) && \
	  $(call eco_flow,$*) do-6_report do-gds > $(call eco_dir,$*)/final.log 2>&1 && \
	  $(call eco_leaf_check,$*) && \
	  test -s $(call eco_results,$*)/6_final.gds && mv $@.new $@ \
	  || { tail -20 $(call eco_dir,$*)/final.log; exit 1; }; fi

# Clock arrival of every leaf that takes mask flops and of every released leaf below the
# nets that drive them, in release 1.0 and after the ECO, at the slow and fast corners,
# extracted
.PHONY: $(addprefix eco-leaves-,$(ECO_KITS))
$(addprefix eco-leaves-,$(ECO_KITS)): eco-leaves-%:
	@for corner in slow fast; do for variant in base eco; do \
	  $(call eco_leaf_report,$*,$$variant,6_final.odb,$$corner,$(call eco_dir,$*)/leaves_$${variant}_$$corner.tsv); \
	done; \
	echo "clock arrival at $$corner, release 1.0 and ECO"; \
	paste $(call eco_dir,$*)/leaves_base_$$corner.tsv $(call eco_dir,$*)/leaves_eco_$$corner.tsv | column -t -s "$$(printf '\t')"; \
	done

# the [frozen] exceptions of each ECO level, committed beside its configuration
.PHONY: $(addprefix eco-frozen-,$(ECO_KITS))
$(addprefix eco-frozen-,$(ECO_KITS)): eco-frozen-%: eco-%
	python3 flow/eco/frozen_except.py --removed $(call eco_dir,$*)/removed.tsv --leaves $(call eco_dir,$*)/leaves.txt \
	  --out signoff/pum_$*_eco.frozen.toml

# worst setup and hold of the mask paths and of the paths into the input registers at the
# slow and fast corners, in each flow variant of ECO_VARIANTS: the release (where there is
# no mask) and the ECO by default
.PHONY: $(addprefix eco-mask-report-,$(ECO_KITS))
$(addprefix eco-mask-report-,$(ECO_KITS)): eco-mask-report-%:
	@for variant in $(ECO_VARIANTS); do for corner in slow fast; do \
	  rm -f $(call eco_dir,$*)/mask_$${variant}_$$corner.txt; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
	    WORK_HOME=$(CURDIR)/$(call flow_dir,$*) FLOW_VARIANT=$$variant $(call flow_tool_args,$*) \
	    "SCAN_KEEP=$(scan_keep)" CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/eco/report_mask.tcl \
	    RUN_LOG_NAME_STEM=eco_mask_$$corner REPORT_FILE=$(CURDIR)/$(call eco_dir,$*)/mask_$${variant}_$$corner.txt \
	    > /dev/null; \
	  test -f $(call eco_dir,$*)/mask_$${variant}_$$corner.txt \
	    || { echo "eco-mask-report: no report of $$variant at $$corner"; exit 1; }; \
	  sed "s/^/$$variant $$corner /" $(call eco_dir,$*)/mask_$${variant}_$$corner.txt; \
	done; done

# Figures of the ECO record: removed cells with their reasons (committed in runs/), cells,
# utilization and wire against the release, leaf loads and mask-path slack.
ECO_LEF_asap7 = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_LEF_sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# the notch-edge strip: about the depth of the input registers along the inner edges
ECO_STRIP_asap7 := 5
ECO_STRIP_sg13g2 := 60

.PHONY: $(addprefix eco-record-,$(ECO_KITS))
$(addprefix eco-record-,$(ECO_KITS)): eco-record-%: eco-%
	python3 flow/eco/removed_cells.py --kit $* --final $(call flow_results,$*)/6_final.v \
	  --edits $(call eco_dir,$*)/cones/edits.tcl --removed $(call eco_dir,$*)/removed.tsv \
	  --out runs/eco_1_1_removed_$*.tsv
	python3 flow/eco/count_added.py --release $(call flow_results,$*)/6_final.def \
	  --eco $(call eco_results,$*)/6_final.def --edits $(call eco_dir,$*)/cones/edits.tcl \
	  --list $(call eco_dir,$*)/added.tsv | tee $(call eco_dir,$*)/count.txt
	python3 flow/eco/compare_layouts.py --release $(call flow_results,$*)/6_final.def \
	  --eco $(call eco_results,$*)/6_final.def --lef $(ECO_LEF_$*) --strip $(ECO_STRIP_$*) \
	  --edits $(call eco_dir,$*)/cones/edits.tcl | tee $(call eco_dir,$*)/compare.txt
	@$(MAKE) --no-print-directory eco-leaves-$* eco-mask-report-$* eco-scan-links-$*

# setup and hold of every scan link that the mask flops take, at the slow and fast corners,
# in both modes
.PHONY: $(addprefix eco-scan-links-,$(ECO_KITS))
$(addprefix eco-scan-links-,$(ECO_KITS)): eco-scan-links-%:
	@for mode in func shift; do for corner in slow fast; do \
	  report=$(call eco_dir,$*)/scan_links_$${mode}_$$corner.tsv; rm -f $$report; \
	  $(call eco_flow,$*) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/eco/report_scan_links.tcl \
	    RUN_LOG_NAME_STEM=eco_scan_links_$${mode}_$$corner ECO_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    REPORT_FILE=$(CURDIR)/$$report > /dev/null; \
	  test -s $$report || { echo "eco-scan-links: no report in $$mode at $$corner"; exit 1; }; \
	  echo "$$mode $$corner"; column -t -s "$$(printf '\t')" $$report; \
	done; done

# the worst setup path into ECO_PATH_TO at the slow corner in each flow variant of
# ECO_VARIANTS, split into clock and data, such as the IHP EVENT_COUNT counter's
ECO_PATH_TO ?= u_regs.event_count*
ECO_VARIANTS ?= base eco
.PHONY: $(addprefix eco-path-,$(ECO_KITS))
$(addprefix eco-path-,$(ECO_KITS)): eco-path-%:
	@for variant in $(ECO_VARIANTS); do \
	  report=$(call eco_dir,$*)/path_$$variant.txt; rm -f $$report; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
	    WORK_HOME=$(CURDIR)/$(call flow_dir,$*) FLOW_VARIANT=$$variant $(call flow_tool_args,$*) \
	    "SCAN_KEEP=$(scan_keep)" CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco/report_path.tcl \
	    RUN_LOG_NAME_STEM=eco_path "ECO_PATH_TO=$(ECO_PATH_TO)" REPORT_FILE=$(CURDIR)/$$report > /dev/null; \
	  test -s $$report || { echo "eco-path: no report of $$variant"; exit 1; }; \
	  echo "== $$variant"; cat $$report; \
	done

# The same figures of an earlier ECO layout of this release, given as ECO_EARLIER (a
# final DEF), such as release 1.1's, to set beside the current one.
ECO_EARLIER ?=
.PHONY: $(addprefix eco-earlier-,$(ECO_KITS))
$(addprefix eco-earlier-,$(ECO_KITS)): eco-earlier-%:
	@test -s "$(ECO_EARLIER)" || { echo "eco-earlier: ECO_EARLIER names no DEF"; exit 1; }
	python3 flow/eco/count_added.py --release $(call flow_results,$*)/6_final.def \
	  --eco $(ECO_EARLIER) --edits $(call eco_dir,$*)/cones/edits.tcl
	python3 flow/eco/compare_layouts.py --release $(call flow_results,$*)/6_final.def \
	  --eco $(ECO_EARLIER) --lef $(ECO_LEF_$*) --strip $(ECO_STRIP_$*) --edits $(call eco_dir,$*)/cones/edits.tcl

# the check on a copy of the repaired database in which one released register is moved
$(addprefix eco-check-fault-,$(ECO_KITS)): eco-check-fault-%:
	@$(call eco_flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/eco/move_one.tcl RUN_LOG_NAME_STEM=eco_fault > /dev/null
	@if ( $(call eco_check,$*,eco_fault_moved.odb,$(call eco_dir,$*)/check_fault.txt) ); then \
	  echo "eco-check-fault-$* FAIL: the check passed on a moved register"; exit 1; fi
	@echo "eco-check-fault-$* PASS: the check failed on a moved register"

# the hand-off set of release 1.1.1: the views of the ECO layouts, which make signoff-own-eco
# writes, the pin orders, and the patched model with its vectors
.PHONY: handoff-manifest-eco
handoff-manifest-eco:
	@$(MAKE) --no-print-directory handoff-manifest \
	  HANDOFF_VIEWS="$(foreach kit,$(ECO_KITS),build/views/pum_$(kit)_eco)" \
	  HANDOFF_MANIFEST=build/views/handoff_manifest_1_1_1.txt \
	  "HANDOFF_FILES=doc/pins/*.csv $(ECO_SOURCE)/model/*.py $(ECO_SOURCE)/model/README.rst $(ECO_SOURCE)/tests/cases/*.hex"
