# project checks of the layout and the sign-off figures (doc/checks.rst)
CHECKS_DIR ?= build/checks

.PHONY: vt-mix vt-mix-fault tm2-spacing tm2-spacing-fault latency-equal latency-equal-fault
.PHONY: $(addprefix unit-counts-,$(BUILDS)) unit-counts-fault

# ASAP7 threshold-voltage mix of a placed DEF or a netlist, the placed DEF unless DEF names one
VT_MIX_SLVT_MAX := 25
VT_MIX_LEF = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
vt_mix = python3 scripts/vt_mix.py --layout $(1) --lef $(VT_MIX_LEF) --slvt-max $(VT_MIX_SLVT_MAX)

vt-mix:
	@$(call vt_mix,$(or $(DEF),build/pum_asap7/flow/results/asap7/almere_pum/base/3_place.def))

vt-mix-fault:
	@mkdir -p $(CHECKS_DIR)/faults
	@python3 tests/cases/faults/vt_mix_def.py --out $(CHECKS_DIR)/faults/vt_mix.def
	@if $(call vt_mix,$(CHECKS_DIR)/faults/vt_mix.def); then \
	  echo "vt-mix-fault FAIL: the check passed on $(CHECKS_DIR)/faults/vt_mix.def"; exit 1; fi
	@echo "vt-mix-fault PASS: the check failed on $(CHECKS_DIR)/faults/vt_mix.def"

# TopMetal2 wide-line spacing (the kit's TM2.bR) of the IHP GDS, the final one unless GDS
# names one
TM2_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
TM2_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
tm2_spacing = "$${PYTHON_EXE:?the Python with the layout module}" scripts/tm2_spacing.py \
  --gds $(1) --top $(2) --map $(TM2_MAP) --rules $(TM2_RULES)

tm2-spacing:
	@$(call tm2_spacing,$(or $(GDS),build/pum_sg13g2/flow/results/ihp-sg13g2/almere_pum/base/6_final.gds),almere_pum)

tm2-spacing-fault:
	@mkdir -p $(CHECKS_DIR)/faults
	@"$${PYTHON_EXE:?the Python with the layout module}" tests/cases/faults/tm2_lines.py \
	  --map $(TM2_MAP) --out $(CHECKS_DIR)/faults/tm2_lines.gds
	@if $(call tm2_spacing,$(CHECKS_DIR)/faults/tm2_lines.gds,tm2_lines); then \
	  echo "tm2-spacing-fault FAIL: the check passed on $(CHECKS_DIR)/faults/tm2_lines.gds"; exit 1; fi
	@echo "tm2-spacing-fault PASS: the check failed on $(CHECKS_DIR)/faults/tm2_lines.gds"

# latency of every build, from their sign-off reports, against the limits of all
LATENCY_REPORTS ?= $(foreach build,$(BUILDS),build/signoff/pum_$(build)/report.json)
LATENCY_LIMITS := $(foreach build,$(BUILDS),signoff/pum_$(build).limits.toml)
latency_equal = python3 scripts/latency_equal.py --reports $(1) --limits $(LATENCY_LIMITS)

latency-equal:
	@$(call latency_equal,$(LATENCY_REPORTS))

# doctored copies of the ASAP7 report, or bare figures where it is missing: unequal, over
# the limit, and one without the figure
latency-equal-fault:
	@rm -rf $(CHECKS_DIR)/faults/latency
	@python3 tests/cases/faults/latency_reports.py --out $(CHECKS_DIR)/faults/latency \
	  $(if $(wildcard $(firstword $(LATENCY_REPORTS))),--base $(firstword $(LATENCY_REPORTS)))
	@for pair in unequal over_limit missing; do \
	  if $(call latency_equal,$(CHECKS_DIR)/faults/latency/$$pair/asap7.json $(CHECKS_DIR)/faults/latency/$$pair/sg13g2.json); then \
	    echo "latency-equal-fault FAIL: the check passed on the pair $$pair"; exit 1; fi; \
	done
	@echo "latency-equal-fault PASS: the check failed on every doctored pair"

# cells, flops and cell area of each unit of a synthesized netlist, the kit's own unless
# NETLIST names one
UNIT_LIBERTY_asap7 = $(wildcard $(foreach vt,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
UNIT_LIBERTY_sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
unit_counts = python3 scripts/unit_counts.py --netlist $(1) --liberty $(UNIT_LIBERTY_$(2))

$(addprefix unit-counts-,$(BUILDS)): unit-counts-%:
	@$(call unit_counts,$(or $(NETLIST),build/pum_$*/synth/almere_pum.v),$(KIT_$*))

# an instance of no known unit and a cell of no library given, each of which must fail
# the count by name
unit-counts-fault:
	@for pair in unit_prefix:u_spare._2_ unit_cell:INVx1_ASAP7_75t_X; do \
	  netlist=tests/cases/faults/$${pair%%:*}.v; \
	  if output=$$($(call unit_counts,$$netlist,asap7)); then \
	    echo "unit-counts-fault FAIL: the count passed on $$netlist"; exit 1; fi; \
	  echo "$$output"; \
	  case "$$output" in *"$${pair#*:}"*) ;; \
	    *) echo "unit-counts-fault FAIL: the count failed on $$netlist without naming $${pair#*:}"; exit 1;; esac; \
	done
	@echo "unit-counts-fault PASS: the count failed on both faulty netlists"

# windows of the die that the ASAP7 sign-off DRC runs read, from the clips that each run
# leaves (DRC_FOLDERS: the drc folders of the runs)
DRC_FOLDERS ?= build/signoff/pum_asap7/drc
drc_windows = "$${PYTHON_EXE:?the Python with the layout module}" scripts/drc_windows.py $(1)

.PHONY: drc-windows drc-windows-fault
drc-windows:
	@$(call drc_windows,$(DRC_FOLDERS))

# a clip that is no GDS, which must stop the count
drc-windows-fault:
	@rm -rf $(CHECKS_DIR)/faults/drc_windows && mkdir -p $(CHECKS_DIR)/faults/drc_windows
	@echo "no layout" > $(CHECKS_DIR)/faults/drc_windows/window0.gds
	@if $(call drc_windows,$(CHECKS_DIR)/faults/drc_windows); then \
	  echo "drc-windows-fault FAIL: the count passed on an unreadable clip"; exit 1; fi
	@echo "drc-windows-fault PASS: the count failed on an unreadable clip"

# Sign-off's power of the final layout by unit and by cell class, with the clock network of
# the layout (CLOCK_STAGE) classifying the cells. POWER_SIGNOFF names the sign-off folder of
# that layout, build/signoff/pum_KIT by default, and POWER_RESULTS the flow's results folder
# that holds it, where the layout comes from another checkout's build. POWER_CSV names a
# copy of the breakdown as CSV.
.PHONY: $(addprefix power-breakdown-,$(BUILDS)) power-breakdown-fault
clock_network = $(call flow_dir,$(1))/clock_network_$(CLOCK_STAGE).tsv
power_results = $(abspath $(or $(POWER_RESULTS),$(call flow_results,$(1))))
clock_network_table = rm -f $(call clock_network,$(1)).summary; \
  $(call flow_script,$(1),flow/report_clock_network.tcl,$(call clock_network,$(1)),\
    RESULTS_DIR=$(call power_results,$(1)) REPORT_STAGE=$(CLOCK_STAGE) REPORT_FILE=$(CURDIR)/$(call clock_network,$(1)))
power_signoff = $(or $(POWER_SIGNOFF),build/signoff/pum_$(1))
power_breakdown = python3 scripts/power_breakdown.py --instances $(1)/instances.tsv --report $(2) \
  --clock-network $(call clock_network,$(3)) --layout $(call power_results,$(3))/$(CLOCK_STAGE).def

$(addprefix power-breakdown-,$(BUILDS)): power-breakdown-%:
	@$(call clock_network_table,$*)
	@cat $(call clock_network,$*).summary
	@$(call power_breakdown,$(call power_signoff,$*)/power,$(call power_signoff,$*)/report.json,$*) \
	  --out build/pum_$*/power_breakdown.txt $(if $(POWER_CSV),--csv $(POWER_CSV))

# the ASAP7 layout with a register off its clock and a NAND gate on a clock net, then
# doctored copies of the power table and report: an instance that the layout lacks, a
# total off by 10% and a report's total off by 1%
POWER_FAULT_KIT := asap7
POWER_FAULTS = $(CHECKS_DIR)/faults/power
power-breakdown-fault:
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)
	@$(call flow_script,$(POWER_FAULT_KIT),tests/cases/faults/clock_network_odb.tcl,$(POWER_FAULTS)/clock_network.txt,\
	  RESULTS_DIR=$(call power_results,$(POWER_FAULT_KIT)) REPORT_STAGE=$(CLOCK_STAGE) \
	  FAULT_ODB=$(CURDIR)/$(POWER_FAULTS)/clock_network.odb FAULT_NOTE=$(CURDIR)/$(POWER_FAULTS)/clock_network.txt)
	@cat $(POWER_FAULTS)/clock_network.txt
	@if ( $(call flow_script,$(POWER_FAULT_KIT),flow/report_clock_network.tcl,$(POWER_FAULTS)/clock_network.tsv,\
	    RESULTS_DIR=$(CURDIR)/$(POWER_FAULTS) REPORT_STAGE=clock_network \
	    REPORT_FILE=$(CURDIR)/$(POWER_FAULTS)/clock_network.tsv) ); then \
	  echo "power-breakdown-fault FAIL: the clock network passed on the doctored layout"; exit 1; fi
	@for name in $$(cut -d' ' -f2 $(POWER_FAULTS)/clock_network.txt); do \
	  grep -q -F "$$name" $(call flow_logs,$(POWER_FAULT_KIT))/report_clock_network.log \
	    || { echo "power-breakdown-fault FAIL: the clock network failed without naming $$name"; exit 1; }; \
	done
	@$(call clock_network_table,$(POWER_FAULT_KIT))
	@python3 tests/cases/faults/power_instances.py --out $(POWER_FAULTS) \
	  --instances $(call power_signoff,$(POWER_FAULT_KIT))/power/instances.tsv \
	  --report $(call power_signoff,$(POWER_FAULT_KIT))/report.json
	@for pair in "unknown_instance:u_spare.rebuffer_extra" "total_off:is not the sum of its parts" \
	    "sum_off:differs from the report"; do \
	  folder=$(POWER_FAULTS)/$${pair%%:*}; \
	  if output=$$($(call power_breakdown,$$folder,$$folder/report.json,$(POWER_FAULT_KIT))); then \
	    echo "power-breakdown-fault FAIL: the breakdown passed on $$folder"; exit 1; fi; \
	  echo "$$output" | grep -E -A3 'problems? in|FAIL'; \
	  case "$$output" in *"$${pair#*:}"*) ;; \
	    *) echo "power-breakdown-fault FAIL: the breakdown failed on $$folder without '$${pair#*:}'"; exit 1;; esac; \
	done
	@echo "power-breakdown-fault PASS: the clock network failed on the doctored layout, and the breakdown on every doctored table and report"
