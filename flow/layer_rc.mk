# layer parasitics of the compact build, fitted to sign-off's extraction of release 1.4's
# routed pum_asap7, which does not change. The three corners' SPEF files of that run are
# the same file, since the kit has one set of extraction rules.
LAYER_RC_FILE := flow/asap7_compact/layer_rc.tcl
LAYER_RC_RUN := sign-off of pum_asap7, release 1.4
LAYER_RC_DEF = $(call flow_results,asap7)/6_final.def
LAYER_RC_SPEF := build/signoff/pum_asap7/parasitics/SS.spef
LAYER_RC_DIR := build/layer_rc

layer_rc_fit = python3 flow/fit_layer_rc.py --def $(1) --spef $(2) \
  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl --run "$(LAYER_RC_RUN)" --out $(3) --report $(4)

.PHONY: layer-rc layer-rc-check layer-rc-fault
layer-rc:
	@mkdir -p $(LAYER_RC_DIR)
	$(call layer_rc_fit,$(LAYER_RC_DEF),$(LAYER_RC_SPEF),$(LAYER_RC_FILE),$(LAYER_RC_DIR)/fit.txt)

layer-rc-check:
	@mkdir -p $(LAYER_RC_DIR)
	@$(call layer_rc_fit,$(LAYER_RC_DEF),$(LAYER_RC_SPEF),$(LAYER_RC_DIR)/layer_rc.tcl,$(LAYER_RC_DIR)/fit.txt) \
	  > /dev/null
	@cmp $(LAYER_RC_DIR)/layer_rc.tcl $(LAYER_RC_FILE) \
	  || { echo "layer-rc-check FAIL: $(LAYER_RC_FILE) differs from the fit of its inputs"; exit 1; }
	@echo "layer-rc-check PASS: $(LAYER_RC_FILE) is the fit of its inputs byte for byte"

# the fit on a copy of the SPEF without every tenth net, which it must refuse as the
# extraction of another layout
LAYER_RC_FAULTS = $(CHECKS_DIR)/faults/layer_rc
layer-rc-fault:
	@rm -rf $(LAYER_RC_FAULTS) && mkdir -p $(LAYER_RC_FAULTS)
	@python3 tests/cases/faults/spef_missing_nets.py --spef $(LAYER_RC_SPEF) --every 10 \
	  --out $(LAYER_RC_FAULTS)/missing_nets.spef
	@if $(call layer_rc_fit,$(LAYER_RC_DEF),$(LAYER_RC_FAULTS)/missing_nets.spef,$(LAYER_RC_FAULTS)/layer_rc.tcl,\
	    $(LAYER_RC_FAULTS)/fit.txt) > $(LAYER_RC_FAULTS)/fit.log 2>&1; then \
	  echo "layer-rc-fault FAIL: the fit took $(LAYER_RC_FAULTS)/missing_nets.spef"; exit 1; fi
	@cat $(LAYER_RC_FAULTS)/fit.log
	@grep -q 'are missing from .*the SPEF does not belong to the DEF' $(LAYER_RC_FAULTS)/fit.log \
	  || { echo "layer-rc-fault FAIL: the fit failed without naming the missing nets"; exit 1; }
	@echo "layer-rc-fault PASS: the fit refused a SPEF without some of the DEF's nets"

# The flow's slack after global route against sign-off's on the final database, at the
# worst setup endpoints of the slow corner and the worst hold endpoints of the fast one,
# one session a corner. SLACK_TABLE names a layer parasitics file, by default the
# platform's table, and SLACK_LABEL the folder of the results, which also holds the flow's
# estimate of every net as a SPEF.
SLACK_TABLE ?=
SLACK_LABEL ?= $(if $(SLACK_TABLE),$(basename $(notdir $(SLACK_TABLE))),platform)
SLACK_COUNT ?= 100

# Sign-off's slack of each endpoint is read from the table of its own timing session of that
# corner (timing/func/CORNER/sta.tsv), in the unit of time of the kit's libraries: ps on ASAP7
# and ns on IHP. A session of the flow's timer that read sign-off's SPEF repeated sign-off's
# worst slack within 0.34 ps on release 1.4's pum_asap7, but read 4.5 ps under it on the
# compact build's first routed layout, so the table is taken as it stands.
SLACK_UNIT_asap7 := 1000
SLACK_UNIT_sg13g2 := 1
define SLACK_ENDPOINTS
import sys
table, check, count, unit, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
kind = {"setup": ("max", "setup"), "hold": ("min", "hold")}[check]
rows, worst = [], None
for line in open(table):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "slack" and tuple(fields[1:3]) == kind:
        rows.append((float(fields[4]), fields[5]))
    elif fields[0] == "worst" and fields[1] == kind[0]:
        worst = float(fields[2])
if worst is None or len(rows) < count:
    sys.exit(f"slack-correlation: {table} holds {len(rows)} {check} endpoints and "
             f"{'no' if worst is None else 'a'} worst line, {count} endpoints wanted")
rows.sort()
if abs(rows[0][0] - worst) > 1e-6:
    sys.exit(f"slack-correlation: {table}: worst {check} slack {worst} is not that of its worst endpoint {rows[0][0]}")
with open(out, "w") as handle:
    handle.write(f"# {table} {check} worst {worst * unit:.4f}\n")
    for slack, name in rows[:count]:
        handle.write(f"{name}\t{slack * unit:.4f}\n")
endef
export SLACK_ENDPOINTS
SLACK_SIGNOFF = build/signoff/pum_$(1)
slack_dir = build/pum_$(1)/slack_correlation

.PHONY: $(addprefix slack-correlation-,$(BUILDS))
$(addprefix slack-correlation-,$(BUILDS)): slack-correlation-%:
	@mkdir -p $(call slack_dir,$*)/$(SLACK_LABEL)
	@for pair in setup:slow:SS hold:fast:FF; do \
	  check=$${pair%%:*}; corner=$$(echo $$pair | cut -d: -f2); table=$(call SLACK_SIGNOFF,$*)/timing/func/$${pair##*:}/sta.tsv; \
	  python3 -c "$$SLACK_ENDPOINTS" $$table $$check $(SLACK_COUNT) $(SLACK_UNIT_$(KIT_$*)) \
	    $(call slack_dir,$*)/signoff_$$check.tsv || exit 1; \
	  $(call flow_script,$*,flow/correlate_slack.tcl,$(call slack_dir,$*)/$(SLACK_LABEL)/$$check.txt,\
	    CORNERS=$$corner CORRELATE_CHECK=$$check CORRELATE_COUNT=$(SLACK_COUNT) \
	    CORRELATE_ENDPOINTS=$(CURDIR)/$(call slack_dir,$*)/signoff_$$check.tsv \
	    LAYER_PARASITICS_FILE=$(if $(SLACK_TABLE),$(abspath $(SLACK_TABLE))) \
	    $$(test $$check = setup && echo CORRELATE_ESTIMATE_SPEF=$(CURDIR)/$(call slack_dir,$*)/$(SLACK_LABEL)/estimate.spef) \
	    CORRELATE_FILE=$(CURDIR)/$(call slack_dir,$*)/$(SLACK_LABEL)/$$check.txt) || exit 1; \
	done
	@grep -h -E '^(setup|hold) ' $(call slack_dir,$*)/$(SLACK_LABEL)/setup.txt $(call slack_dir,$*)/$(SLACK_LABEL)/hold.txt

# sign-off's timing table of the compact build's slow corner with all but 50 of its setup
# endpoints left out, from which 100 endpoints cannot be read, so the reading must stop
SLACK_FAULTS = $(CHECKS_DIR)/faults/slack_correlation
.PHONY: slack-correlation-fault
slack-correlation-fault:
	@rm -rf $(SLACK_FAULTS) && mkdir -p $(SLACK_FAULTS)
	@test -s $(call SLACK_SIGNOFF,asap7_compact)/timing/func/SS/sta.tsv \
	  || { echo "slack-correlation-fault FAIL: $(call SLACK_SIGNOFF,asap7_compact)/timing/func/SS/sta.tsv is missing"; exit 1; }
	@awk -F'\t' '$$1 == "slack" && $$3 == "setup" && ++count > 50 { next } { print }' \
	  $(call SLACK_SIGNOFF,asap7_compact)/timing/func/SS/sta.tsv > $(SLACK_FAULTS)/sta.tsv
	@if python3 -c "$$SLACK_ENDPOINTS" $(SLACK_FAULTS)/sta.tsv setup $(SLACK_COUNT) 1000 $(SLACK_FAULTS)/signoff_setup.tsv \
	    > $(SLACK_FAULTS)/read.log 2>&1; then \
	  echo "slack-correlation-fault FAIL: the cut table was read"; exit 1; fi
	@cat $(SLACK_FAULTS)/read.log
	@echo "slack-correlation-fault PASS: the reading stopped on a table with too few endpoints"
