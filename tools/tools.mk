# Tools that run each step of the flow. Only this file, the synthesis script and the
# hooks name them; the flow's own Tcl keeps to OpenROAD's commands.

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# Place and route; a stage script is flow/setup.tcl with FLOW_STAGE set
PNR := laypnr
PNR_RUN = $(PNR) -exit
PNR_HOOKS := tools/pnr_hooks.tcl

# Pictures and checks read DEF in OpenROAD itself, since the router's database is its own
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit

# GDS merge
KLAYOUT := klayout

# Equivalence of the last netlist with the RTL
EQUIV := eqcheck
EQUIV_WALL ?= 1800

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; $(VIEWER) -version; $(KLAYOUT) -v

# Equivalence: the placed netlist, scan outputs taken off and scan_en held low, against
# the RTL, guided by the stages that synthesis wrote. The checker refuses paths through a
# link, so it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(FLOW_BUILD))/equiv
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
    $(foreach group,INVBUF_$(flavour)_SS_nldm_220122 SIMPLE_$(flavour)_SS_nldm_211120 AO_$(flavour)_SS_nldm_211120 OA_$(flavour)_SS_nldm_211120,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

equiv: $(RESULTS)/5_place.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) -G DEPTH=$(DEPTH) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --ignore-assertions \
	    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL) > $(LOGS)/equiv_ref.log 2>&1
	python3 tools/equiv_netlist.py $(RESULTS)/5_place.v $(EQUIV_DIR)/in/net.v scan_out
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
