# Tools that run each step of the flow. Only this file, the synthesis script and the
# hooks name them; the flow's own Tcl keeps to OpenROAD's commands.

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# gatesyn only warns where an SDC line fails, an empty query among them; the flow fails on it
SYNTH_SDC_FAILED := '\[SDC-002\]'

# Place and route; a stage script is flow/setup.tcl with FLOW_STAGE set
PNR := laypnr
PNR_RUN = $(PNR) -exit
PNR_HOOKS := tools/pnr_hooks.tcl

# laypnr, like OpenSTA, only warns where an SDC query or line matches nothing; the flow fails on it
PNR_SDC_UNMATCHED := '^\[WARNING STA-[0-9]+\] (.* not found|.*\.sdc line [0-9]+)'

# Pictures and checks read DEF in OpenROAD itself, since the router's database is its own
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit

# GDS merge
KLAYOUT := klayout

# Equivalence of the last netlist with the RTL
EQUIV := eqcheck
EQUIV_WALL ?= 1800

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; $(VIEWER) -version; $(KLAYOUT) -v

# Equivalence: the netlist that the Makefile names (the placed one, or the patched final
# one of a metal-only change), scan outputs taken off and scan_en held low, against
# the RTL, guided by the stages that synthesis wrote. The checker refuses paths through a
# link, so it runs in the real build folder with its inputs one folder below.
EQUIV_NETLIST_DB ?= $(RESULTS)/5_place.odb
EQUIV_NETLIST ?= $(RESULTS)/5_place.v
EQUIV_DIR = $(realpath $(FLOW_BUILD))/equiv
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
    $(foreach group,INVBUF_$(flavour)_SS_nldm_220122 SIMPLE_$(flavour)_SS_nldm_211120 AO_$(flavour)_SS_nldm_211120 OA_$(flavour)_SS_nldm_211120,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

equiv: $(EQUIV_NETLIST_DB)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) -D MBP_DEPTH=$(DEPTH) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --ignore-assertions \
	    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL) > $(LOGS)/equiv_ref.log 2>&1
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(RESULTS)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files:"; $(foreach lib,$(EQUIV_LIBS),echo "  - '$(lib)'";) \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'pclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# static drop check: begin
# Static IR drop of both rails on the routed DEF, fed under the bumps of the power grid
# stage's map, with the per-instance power of sign-off's power check at 1.0 and 1.25 times
# the workload's: IR maps, node voltages and ir_summary.csv in IR_DIR. IR_POWER names an
# instances.tsv of an earlier sign-off run, which saves the power run.
IR_DIR = $(FLOW_BUILD)/ir
IR_BUMP_MAP ?= $(RESULTS)/bumps.csv
IR_SCALES ?= 1.0 1.25
IR_POWER_FACTOR ?= 1.0
IR_POWER_RUN = $(FLOW_BUILD)/power_run
IR_POWER_JOBS ?= 4
IR_POWER ?= $(IR_POWER_RUN)/power/instances.tsv
IR_REJECTS = $(FLOW_BUILD)/ir_rejects

# Drop analysis: $(1) output folder, $(2) instance power, $(3) scales, $(4) power factor
ir_run = FLOW_TOP=$(TOP) IR_DEF=$(RESULTS)/final.def IR_BUMPS=$(IR_BUMP_MAP) IR_POWER=$(2) IR_OUT=$(1) \
    IR_SCALES="$(3)" IR_POWER_FACTOR=$(4) $(VIEWER_RUN) -threads 1 checks/ir.tcl

# A failed run may still leave its report, which must not count as the workload's power
$(IR_POWER_RUN)/power/instances.tsv: $(RESULTS)/9_final.odb
	@mkdir -p $(LOGS)
	@echo "ir: sign-off's power check, log in $(LOGS)/ir_power.log"
	@start=$$(date +%s); \
	if ! signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) --only power --out $(IR_POWER_RUN) -j $(IR_POWER_JOBS) \
	    > $(LOGS)/ir_power.log 2>&1 || ! test -s $@; then \
	    rm -f $@; tail -n 20 $(LOGS)/ir_power.log; echo "ir: the power run failed"; exit 1; fi; \
	echo "ir_power $$(( $$(date +%s) - $$start )) s" >> $(LOGS)/times.txt; \
	echo "ir: power run done in $$(( $$(date +%s) - $$start )) s"

ir: $(RESULTS)/9_final.odb $(IR_POWER)
	@mkdir -p $(IR_DIR) $(LOGS)
	@echo "ir: running on $(IR_POWER), log in $(LOGS)/ir.log"
	@if ! $(call ir_run,$(IR_DIR),$(IR_POWER),$(IR_SCALES),$(IR_POWER_FACTOR)) > $(LOGS)/ir.log 2>&1; then \
	    grep -E '^IR' $(LOGS)/ir.log || tail -n 20 $(LOGS)/ir.log; echo "ir: failed"; exit 1; fi
	@grep -E '^IR' $(LOGS)/ir.log

# Bad inputs, which the check must reject for the reason given: the workload's power
# doubled against the same limit, and a power report with one instance renamed
ir-rejects: $(RESULTS)/9_final.odb $(IR_POWER)
	@rm -rf $(IR_REJECTS) && mkdir -p $(IR_REJECTS)
	@if $(call ir_run,$(IR_REJECTS)/doubled,$(IR_POWER),1.0,2.0) > $(IR_REJECTS)/doubled.log 2>&1; then \
	    grep -E '^IR' $(IR_REJECTS)/doubled.log; echo "ir-rejects: the check passed twice the workload's power"; exit 1; fi
	@grep -E '^IR' $(IR_REJECTS)/doubled.log
	@grep -q '^IR FAIL: drop over the limit' $(IR_REJECTS)/doubled.log || \
	    { echo "ir-rejects: twice the power failed for another reason"; exit 1; }
	@awk -F '\t' -v OFS='\t' 'NR > 1 && !done && $$NF > 0 { $$1 = $$1 "_renamed"; done = 1 } { print }' \
	    $(IR_POWER) > $(IR_REJECTS)/renamed.tsv
	@if $(call ir_run,$(IR_REJECTS)/renamed,$(IR_REJECTS)/renamed.tsv,1.0,1.0) > $(IR_REJECTS)/renamed.log 2>&1; then \
	    echo "ir-rejects: the check passed a power report with a renamed instance"; exit 1; fi
	@grep -E '^IR' $(IR_REJECTS)/renamed.log
	@grep -q '^IR FAIL: 1 instances of .* are not in the DEF' $(IR_REJECTS)/renamed.log || \
	    { echo "ir-rejects: the renamed instance failed for another reason"; exit 1; }
	@echo "ir-rejects: the check rejected both bad inputs"

# Sign-off's feed points under the bumps, taken from the power grid stage
POWER_SOURCES ?= signoff/mbp_slice.power.toml
POWER_SOURCES_OF = $(if $(filter compact,$(GRADE)), (compact derivative))$(if $(filter depth12,$(GRADE)), (twelve-level derivative))
power-sources: $(RESULTS)/3_pdn.odb
	@test -s $(RESULTS)/power_sources.toml || { echo "power-sources: $(RESULTS)/power_sources.toml is missing"; exit 1; }
	@{ echo "# Supply feed points of mbp_slice$(POWER_SOURCES_OF) for sign-off, generated by 'make$(if $(filter compact depth12,$(GRADE)), GRADE=$(GRADE)) power-sources' from the bump map and power grid (flow/bumps.tcl)"; \
	   echo "[power]"; echo 'mode = "func"'; echo; grep -v '^#' $(RESULTS)/power_sources.toml; } > $(POWER_SOURCES)
	@echo "power-sources: $$(grep -c '"M9"' $(POWER_SOURCES)) points in $(POWER_SOURCES)"

.PHONY: ir ir-rejects power-sources
# static drop check: end
