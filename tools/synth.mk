
# a sizing trial writes beside the main netlist
PHI_BINS ?=
SYNTH_FOLDER := synth$(if $(PHI_BINS),_phi$(PHI_BINS))

# libraries and layout views that synthesis reads
SYNTH_VIEWS_asap7 = \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/setRC.tcl
SYNTH_VIEWS_sg13g2 = \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# the defines of a level's design description, which its bench and sign-off read too
design_defines = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["defines"]))' designs/pum_$(1).json)

SYNTH_SOURCES = rtl/files.f $(shell sed -e 's://.*::' -e 's:\#.*::' rtl/files.f 2>/dev/null)

.PHONY: $(addprefix synth-,$(BUILDS)) $(addprefix eq-,$(BUILDS)) synth-inputs
.PRECIOUS: build/pum_%/$(SYNTH_FOLDER)/almere_pum.v build/pum_%/$(SYNTH_FOLDER)/inputs.sha256 \
  build/eq/pum_%/inputs.sha256

$(addprefix synth-,$(BUILDS)): synth-%: build/pum_%/$(SYNTH_FOLDER)/almere_pum.v

# Stamps hold the checksums of all inputs and are rewritten only when one changes, so
# that a fresh checkout with new file dates does not redo a run.
build/pum_%/$(SYNTH_FOLDER)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "kit $(KIT_$*) period $(call clk_period_ns,$*) ns phi_bins $(PHI_BINS)"; \
	   echo "defines $(call design_defines,$*)"; \
	   sha256sum $(SYNTH_SOURCES) tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(SYNTH_VIEWS_$(KIT_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/pum_%/$(SYNTH_FOLDER)/almere_pum.v: build/pum_%/$(SYNTH_FOLDER)/inputs.sha256
	@rm -f $@
	KIT=$(KIT_$*) PUM_CLK_PERIOD_NS=$(call clk_period_ns,$*) PUM_DEFINES="$(call design_defines,$*)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl $(KIT_$*) $(@D) $(PHI_BINS) > $(@D)/synth.log 2>&1 \
	  || { grep -E '^(ERROR|Warning)' $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -E 'FLOW-04[012]' $(@D)/synth.log
	@cat $(@D)/counts.txt

# equivalence of a netlist, by default the synthesized one, with the RTL
NETLIST ?=
EQ_BUDGET ?= 3600
eq_netlist = $(or $(NETLIST),build/pum_$(1)/$(SYNTH_FOLDER)/almere_pum.v)

$(addprefix eq-,$(BUILDS)): eq-%: build/eq/pum_%/verdict.txt

build/eq/pum_%/inputs.sha256: synth-inputs build/pum_%/$(SYNTH_FOLDER)/almere_pum.v $(NETLIST)
	@mkdir -p $(@D)
	@{ eqcheck --version; echo "netlist $(call eq_netlist,$*) budget $(EQ_BUDGET)"; \
	   sha256sum $(call eq_netlist,$*) tools/eqcheck/prepare.py \
	     build/pum_$*/$(SYNTH_FOLDER)/reference/* $$(find build/pum_$*/$(SYNTH_FOLDER)/stages -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The checker refuses paths through a link and inputs in its own folder, so it runs in
# the resolved build folder with its inputs one level below.
build/eq/pum_%/verdict.txt: build/eq/pum_%/inputs.sha256
	@rm -f $@
	python3 tools/eqcheck/prepare.py --kit $(KIT_$*) --netlist $(call eq_netlist,$*) \
	  --synth build/pum_$*/$(SYNTH_FOLDER) --work $(@D)/run --budget $(EQ_BUDGET)
	(cd $$(realpath $(@D)/run) && eqcheck --config job.yaml > eqcheck.out 2>&1); \
	  status=$$?; grep -h 'Verdict:' $(@D)/run/eqcheck.out; \
	  if [ $$status -ne 0 ]; then grep -h 'diagnosis:' $(@D)/run/eqcheck.out | head -20; exit 1; fi
	grep -h 'Verdict:' $(@D)/run/eqcheck.out > $@

synth-inputs:
