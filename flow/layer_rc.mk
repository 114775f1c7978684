# Layer parasitics of each kit, fitted to sign-off's extraction of release 1.4's routed
# pum_asap7 and pum_sg13g2. The three ASAP7 builds read the ASAP7 file, since they share the
# kit, the layer stack and the router's settings. The working tree no longer builds those
# layouts, so the inputs are built again from release 1.5's commit, whose final layouts are
# release 1.4's, with that commit's own Makefile.
LAYER_RC_KITS := asap7 sg13g2
LAYER_RC_DIR := build/layer_rc
layer_rc_file = flow/$(1)/layer_rc.tcl

RELEASE_1_5 := fe6ca97
RELEASE_1_5_DIR := build/release_1_5
release_1_5_def = $(RELEASE_1_5_DIR)/build/pum_$(1)/flow/results/$(FLOW_PLATFORM_$(1))/almere_pum/base/6_final.def
release_1_5_signoff = $(RELEASE_1_5_DIR)/signoff/pum_$(1)

# release 1.4's final DEF files, SHA-256 (first 12 digits, as the release records give them)
LAYER_RC_DEF_SHA_asap7 := 85ee81b82cb4
LAYER_RC_DEF_SHA_sg13g2 := 686f87fe8e47

# The ASAP7 corners' SPEF files are one file, since the kit has one set of extraction rules.
# IHP's are one extraction with the capacitance scaled (C_UNIT 1.12, 1 and 0.88 pF), and the
# fit takes the slow corner's, where setup is repaired.
LAYER_RC_SPEF_asap7 := SS.spef
LAYER_RC_SPEF_sg13g2 := slow_1p08V_125C.spef
layer_rc_spef = $(call release_1_5_signoff,$(1))/parasitics/$(LAYER_RC_SPEF_$(1))

# Routing layers with signal wiring. Metal1 and M1 carry none and keep the platform's values.
LAYER_RC_LAYERS_asap7 := M2 M3 M4 M5 M6 M7
LAYER_RC_LAYERS_sg13g2 := Metal2 Metal3 Metal4 Metal5
LAYER_RC_LEF_asap7 = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
LAYER_RC_LEF_sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
LAYER_RC_LIBERTY_asap7 = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
LAYER_RC_LIBERTY_sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

layer_rc_fit = python3 flow/fit_layer_rc.py --def $(2) --spef $(3) --lef $(LAYER_RC_LEF_$(1)) \
  --platform $(FLOW_HOME)/platforms/$(FLOW_PLATFORM_$(1))/setRC.tcl --liberty $(LAYER_RC_LIBERTY_$(1)) \
  --layers "$(LAYER_RC_LAYERS_$(1))" --run "sign-off of pum_$(1), release 1.4" --out $(4) --report $(5)

# release 1.5's tree, unpacked afresh from this clone's history, with its own build folder
# beside it, which is kept between runs
.PHONY: release-1-5-source release-1-5-final $(addprefix release-1-5-parasitics-,$(LAYER_RC_KITS))
release-1-5-source:
	@git cat-file -e $(RELEASE_1_5)^{commit} 2> /dev/null \
	  || { echo "release-1-5-source FAIL: commit $(RELEASE_1_5) is not in the history of $(CURDIR), which must be a git clone"; exit 1; }
	@rm -rf $(RELEASE_1_5_DIR)/source $(RELEASE_1_5_DIR)/source.tar
	@mkdir -p $(RELEASE_1_5_DIR)/source $(RELEASE_1_5_DIR)/build
	git archive --output=$(RELEASE_1_5_DIR)/source.tar $(RELEASE_1_5)
	@tar -x -f $(RELEASE_1_5_DIR)/source.tar -C $(RELEASE_1_5_DIR)/source && rm $(RELEASE_1_5_DIR)/source.tar
	@ln -s ../build $(RELEASE_1_5_DIR)/source/build

# One build after the other, each at the flow's own thread count.
release-1-5-final: release-1-5-source
	$(foreach kit,$(LAYER_RC_KITS),$(MAKE) --no-print-directory -C $(RELEASE_1_5_DIR)/source final-$(kit) &&) true

# Sign-off's extraction of each rebuilt layout, once its final DEF is known to be release
# 1.4's. The extraction is kept while that DEF is unchanged.
$(addprefix release-1-5-parasitics-,$(LAYER_RC_KITS)): release-1-5-parasitics-%: release-1-5-final
	@sum=$$(sha256sum $(call release_1_5_def,$*) | cut -c1-12); \
	  test "$$sum" = $(LAYER_RC_DEF_SHA_$*) \
	  || { echo "release-1-5-parasitics-$* FAIL: $(call release_1_5_def,$*) has the sha256 $$sum, not release 1.4's $(LAYER_RC_DEF_SHA_$*)"; exit 1; }; \
	  echo "release-1-5-parasitics-$*: $(call release_1_5_def,$*) is release 1.4's final DEF ($$sum)"
	@if test -s $(call layer_rc_spef,$*) && test "$$(cat $(call release_1_5_signoff,$*).extracted 2> /dev/null)" = $(LAYER_RC_DEF_SHA_$*); then \
	  echo "release-1-5-parasitics-$*: $(call layer_rc_spef,$*) kept, extracted from the same DEF"; \
	else \
	  rm -f $(call release_1_5_signoff,$*).extracted; mkdir -p $(RELEASE_1_5_DIR)/signoff; \
	  echo "cd $(RELEASE_1_5_DIR)/source && signoff run signoff/pum_$*.toml --only parasitics --out $(CURDIR)/$(call release_1_5_signoff,$*) -j $(FLOW_THREADS)"; \
	  ( cd $(RELEASE_1_5_DIR)/source && signoff run signoff/pum_$*.toml --only parasitics \
	    --out $(CURDIR)/$(call release_1_5_signoff,$*) -j $(FLOW_THREADS) ) > $(call release_1_5_signoff,$*).log 2>&1; \
	  status=$$?; grep -E '^(FAIL|SIGNOFF)' $(call release_1_5_signoff,$*).log; \
	  test $$status -eq 0 && grep -q '^SIGNOFF PARTIAL' $(call release_1_5_signoff,$*).log && test -s $(call layer_rc_spef,$*) \
	    || { echo "release-1-5-parasitics-$* FAIL: no extraction in $(call layer_rc_spef,$*) (log $(call release_1_5_signoff,$*).log)"; exit 1; }; \
	  echo $(LAYER_RC_DEF_SHA_$*) > $(call release_1_5_signoff,$*).extracted; \
	fi

.PHONY: layer-rc layer-rc-check layer-rc-fault
# Two extractions at once would take twice the flow's thread count.
.NOTPARALLEL: layer-rc layer-rc-check layer-rc-fault
layer-rc: $(addprefix release-1-5-parasitics-,$(LAYER_RC_KITS))
	@mkdir -p $(LAYER_RC_DIR)
	$(foreach kit,$(LAYER_RC_KITS),$(call layer_rc_fit,$(kit),$(call release_1_5_def,$(kit)),$(call layer_rc_spef,$(kit)),\
	  $(call layer_rc_file,$(kit)),$(LAYER_RC_DIR)/fit_$(kit).txt) &&) true

layer-rc-check: $(addprefix release-1-5-parasitics-,$(LAYER_RC_KITS))
	@mkdir -p $(LAYER_RC_DIR)
	@failed=0; \
	$(foreach kit,$(LAYER_RC_KITS),\
	if ! $(call layer_rc_fit,$(kit),$(call release_1_5_def,$(kit)),$(call layer_rc_spef,$(kit)),\
	    $(LAYER_RC_DIR)/layer_rc_$(kit).tcl,$(LAYER_RC_DIR)/fit_$(kit).txt) > $(LAYER_RC_DIR)/fit_$(kit).log 2>&1; then \
	  cat $(LAYER_RC_DIR)/fit_$(kit).log; echo "layer-rc-check FAIL: the fit of $(kit) did not finish"; failed=1; \
	elif ! cmp $(LAYER_RC_DIR)/layer_rc_$(kit).tcl $(call layer_rc_file,$(kit)); then \
	  echo "layer-rc-check FAIL: $(call layer_rc_file,$(kit)) differs from the fit of its inputs"; failed=1; \
	else \
	  echo "layer-rc-check PASS: $(call layer_rc_file,$(kit)) is the fit of its inputs byte for byte"; \
	fi; ) \
	test $$failed -eq 0

# The fit of each kit on a copy of its SPEF without every tenth net, which it must refuse as
# the extraction of another layout.
LAYER_RC_FAULTS = $(CHECKS_DIR)/faults/layer_rc
layer-rc-fault: $(addprefix release-1-5-parasitics-,$(LAYER_RC_KITS))
	@rm -rf $(LAYER_RC_FAULTS) && mkdir -p $(LAYER_RC_FAULTS)
	@failed=0; \
	$(foreach kit,$(LAYER_RC_KITS),\
	if ! python3 tests/cases/faults/spef_missing_nets.py --spef $(call layer_rc_spef,$(kit)) --every 10 \
	    --out $(LAYER_RC_FAULTS)/missing_nets_$(kit).spef; then \
	  echo "layer-rc-fault FAIL: no SPEF without nets for $(kit)"; failed=1; \
	elif $(call layer_rc_fit,$(kit),$(call release_1_5_def,$(kit)),$(LAYER_RC_FAULTS)/missing_nets_$(kit).spef,\
	    $(LAYER_RC_FAULTS)/layer_rc_$(kit).tcl,$(LAYER_RC_FAULTS)/fit_$(kit).txt) > $(LAYER_RC_FAULTS)/fit_$(kit).log 2>&1; then \
	  echo "layer-rc-fault FAIL: the fit of $(kit) took $(LAYER_RC_FAULTS)/missing_nets_$(kit).spef"; failed=1; \
	elif cat $(LAYER_RC_FAULTS)/fit_$(kit).log && \
	    ! grep -q 'are missing from .*the SPEF does not belong to the DEF' $(LAYER_RC_FAULTS)/fit_$(kit).log; then \
	  echo "layer-rc-fault FAIL: the fit of $(kit) failed without naming the missing nets"; failed=1; \
	else \
	  echo "layer-rc-fault PASS: the fit of $(kit) refused a SPEF without some of the DEF's nets"; \
	fi; ) \
	test $$failed -eq 0

# The flow's slack after global route against sign-off's on the final database, at the
# worst setup endpoints of the slow corner and the worst hold endpoints of the fast one,
# one session a corner. SLACK_TABLE names a layer parasitics file, by default the
# platform's table, and SLACK_LABEL the folder of the results, which also holds the flow's
# estimate of every net as a SPEF.
SLACK_TABLE ?=
SLACK_LABEL ?= $(if $(SLACK_TABLE),$(basename $(notdir $(SLACK_TABLE))),platform)
SLACK_COUNT ?= 100

# check, the flow's corner and sign-off's corner of each kit
SLACK_CORNERS_asap7 := setup:slow:SS hold:fast:FF
SLACK_CORNERS_sg13g2 := setup:slow:slow_1p08V_125C hold:fast:fast_1p32V_m40C

# The flow's time unit in ps: that of the kit's libraries.
SLACK_UNIT_PS_asap7 := 1
SLACK_UNIT_PS_sg13g2 := 1000

# Sign-off's slack of each endpoint is read from the table of its own timing session of that
# corner (timing/func/CORNER/sta.tsv), in ns on every kit, and written in ps. A session of
# the flow's timer that read sign-off's SPEF repeated sign-off's worst slack within 0.34 ps
# on release 1.4's pum_asap7, but read 4.5 ps under it on the compact build's first routed
# layout, so the table is taken as it stands.
define SLACK_ENDPOINTS
import sys
table, check, count, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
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
    handle.write(f"# {table} {check} worst {worst * 1000:.4f} ps\n")
    for slack, name in rows[:count]:
        handle.write(f"{name}\t{slack * 1000:.4f}\n")
endef
export SLACK_ENDPOINTS
SLACK_SIGNOFF = build/signoff/pum_$(1)
slack_dir = build/pum_$(1)/slack_correlation

.PHONY: $(addprefix slack-correlation-,$(BUILDS))
$(addprefix slack-correlation-,$(BUILDS)): slack-correlation-%:
	@mkdir -p $(call slack_dir,$*)/$(SLACK_LABEL)
	@for pair in $(SLACK_CORNERS_$(KIT_$*)); do \
	  check=$${pair%%:*}; corner=$$(echo $$pair | cut -d: -f2); table=$(call SLACK_SIGNOFF,$*)/timing/func/$${pair##*:}/sta.tsv; \
	  python3 -c "$$SLACK_ENDPOINTS" $$table $$check $(SLACK_COUNT) $(call slack_dir,$*)/signoff_$$check.tsv || exit 1; \
	  $(call flow_script,$*,flow/correlate_slack.tcl,$(call slack_dir,$*)/$(SLACK_LABEL)/$$check.txt,\
	    CORNERS=$$corner CORRELATE_CHECK=$$check CORRELATE_COUNT=$(SLACK_COUNT) CORRELATE_UNIT_PS=$(SLACK_UNIT_PS_$(KIT_$*)) \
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
	@if python3 -c "$$SLACK_ENDPOINTS" $(SLACK_FAULTS)/sta.tsv setup $(SLACK_COUNT) $(SLACK_FAULTS)/signoff_setup.tsv \
	    > $(SLACK_FAULTS)/read.log 2>&1; then \
	  echo "slack-correlation-fault FAIL: the cut table was read"; exit 1; fi
	@cat $(SLACK_FAULTS)/read.log
	@echo "slack-correlation-fault PASS: the reading stopped on a table with too few endpoints"
