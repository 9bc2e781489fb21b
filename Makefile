# mbp_slice: synthesis and the physical flow, stage by stage. A stage runs again only when
# the content of one of its inputs has changed, not its date.

# Layout configuration: 1g25, the 1.25 GHz grade of release 1.5 (the default); 1g4, the
# 1.4 GHz grade; compact, the area-recovery derivative at 1.25 GHz in 80% of the grades'
# die area; or depth12, the twelve-level derivative at 1.25 GHz with twelve banks. The last
# three are laid out afresh, each in a build folder of its own, with its own settings
# (FLOW_GRADE_TCL, read after flow/settings.tcl), sign-off configuration and views; the
# 1.4 GHz grade also has its own constraints, and the twelve-level derivative its own design
# file, which sets the RTL's depth.
GRADE ?= 1g25
FLOW_GRADE_TCL :=
SIGNOFF_DEFINES :=
# Starting utilization that the outline checks hold the floorplan to, in percent
SPEC_UTILIZATION := 52
ifeq ($(GRADE),compact)
HOLD_CONFIG ?= signoff/mbp_slice_compact.common.toml
FLOW_BUILD ?= build/flow_compact
SIGNOFF_CONFIG ?= signoff/mbp_slice_compact.toml
IDLE_CONFIG ?= signoff/mbp_slice_compact_idle.toml
ECO_BASE_COMMIT ?=
VIEWS_DIR ?= views/compact
CHECKS_BUILD ?= build/checks_compact
PICTURE ?= doc/layout_compact.png
POWER_SOURCES ?= signoff/mbp_slice_compact.power.toml
FLOW_GRADE_TCL := flow/compact.tcl
SPEC_UTILIZATION := 65
# The 1.25 GHz grade's final layout, whose pins and pin order the derivative keeps
GRADE_REF_BUILD ?= build/flow
SIGNOFF_DEFINES := -D ref=$(GRADE_REF_BUILD)
else ifeq ($(GRADE),1g4)
DESIGN ?= signoff/mbp_slice_1g4.json
HOLD_CONFIG ?= signoff/mbp_slice_1g4.common.toml
FLOW_BUILD ?= build/flow_1g4
SIGNOFF_CONFIG ?= signoff/mbp_slice_1g4.toml
IDLE_CONFIG ?= signoff/mbp_slice_1g4_idle.toml
ECO_BASE_COMMIT ?=
SDC_FUNC ?= constraints/func_1g4.sdc
SDC_SHIFT ?= constraints/shift_1g4.sdc
VIEWS_DIR ?= views/1g4
CHECKS_BUILD ?= build/checks_1g4
FLOW_GRADE_TCL := flow/grade_1g4.tcl
# The 1.25 GHz grade's final layout, whose pins, pin order and outline the grade keeps
GRADE_REF_BUILD ?= build/flow
SIGNOFF_DEFINES := -D ref=$(GRADE_REF_BUILD)
else ifeq ($(GRADE),depth12)
DESIGN ?= signoff/mbp_slice_depth12.json
HOLD_CONFIG ?= signoff/mbp_slice_depth12.common.toml
FLOW_BUILD ?= build/flow_depth12
SIGNOFF_CONFIG ?= signoff/mbp_slice_depth12.toml
IDLE_CONFIG ?= signoff/mbp_slice_depth12_idle.toml
ECO_BASE_COMMIT ?=
VIEWS_DIR ?= views/depth12
CHECKS_BUILD ?= build/checks_depth12
PICTURE ?= doc/layout_depth12.png
POWER_SOURCES ?= signoff/mbp_slice_depth12.power.toml
FLOW_GRADE_TCL := flow/depth12.tcl
SPEC_UTILIZATION := 65
GRID_ESTIMATE_MW ?= 52.0
# The 1.25 GHz grade's final layout, whose pin order the derivative keeps
GRADE_REF_BUILD ?= build/flow
SIGNOFF_DEFINES := -D ref=$(GRADE_REF_BUILD)
else ifneq ($(GRADE),1g25)
$(error GRADE is 1g25, 1g4, compact or depth12, not $(GRADE))
endif
export FLOW_GRADE_TCL SPEC_UTILIZATION

DESIGN ?= design.json
FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE ?= doc/layout.png
PICTURE_WIDTH ?= 1000
SIGNOFF_CONFIG ?= signoff/mbp_slice.toml

# Synthesis threads, pinned like the flow's (flow/settings.tcl) so that runs repeat exactly
THREADS := 6

json = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN) $(1))
TOP := $(call json,top)
RTL := $(call json,files)
RTL_INCLUDES := $(call json,inc)
ifeq ($(strip $(TOP)),)
$(error $(DESIGN) names no top module)
endif
# Levels a side: the design file's MBP_DEPTH, which the RTL reads, or the RTL's own 14
DEPTH := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("defines", {}).get("MBP_DEPTH", 14))' $(DESIGN))

RESULTS := $(FLOW_BUILD)
REPORTS := $(FLOW_BUILD)/reports
LOGS := $(FLOW_BUILD)/logs
HASH := $(FLOW_BUILD)/hash
.DEFAULT_GOAL := all

# Release 1.5 is a metal-only change of release 1.4's routed layout, which is rebuilt from
# its own commit and held to its recorded database. With ECO_BASE_COMMIT empty the stages
# below lay out the RTL afresh.
ECO_BASE_COMMIT ?= 497470c
ECO_BASE_SHA256 := 420b333fcaf22521f55bd77e57cde10131143c1c00a9c49ab7a7055b365cae2c
ECO_BASE_DIR = $(FLOW_BUILD)/base
ECO_BASE = $(ECO_BASE_DIR)/flow
METAL_ECO_DIR := eco/metal

# The netlist that the equivalence check compares with the RTL: the placed one of a fresh
# layout, or the patched final one
ifeq ($(strip $(ECO_BASE_COMMIT)),)
EQUIV_NETLIST_DB := $(RESULTS)/5_place.odb
EQUIV_NETLIST := $(RESULTS)/5_place.v
else
EQUIV_NETLIST_DB := $(RESULTS)/9_final.odb
EQUIV_NETLIST := $(RESULTS)/final.v
endif
include tools/tools.mk

SDC_FUNC ?= constraints/func.sdc
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/verify.tcl flow/bank_clock.tcl $(PNR_HOOKS) $(SDC_FUNC) $(FLOW_GRADE_TCL)

export PLATFORM_DIR

.PHONY: all synth floorplan pdn scan place spares cts groute route eco base metal_eco final gds picture check-floorplan check-slvt check-outline \
    check-clocks idle-power hold-buffers handoff early signoff equiv versions ci clean FORCE
all: gds

# Content stamps: a stamp file changes only when the listed files or values change
define stamp
	@mkdir -p $(HASH)
	@{ $(foreach value,$(2),echo '$(value)';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Hand edits after a stage, sourced before its checks: POST_FLOORPLAN_TCL, POST_PLACE_TCL and so on
upper = $(shell echo '$(1)' | tr a-z A-Z)
post_tcl = $(POST_$(call upper,$(1))_TCL)

# A stage of the place-and-route flow: $(1) stage, $(2) database in, $(3) database out
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! FLOW_STAGE=$(1) FLOW_TOP=$(TOP) FLOW_IN=$(2) FLOW_OUT=$(3).partial FLOW_NETLIST=$(RESULTS)/1_synth.v \
	    FLOW_SDC=$(SDC_FUNC) FLOW_REPORTS=$(REPORTS) FLOW_DEF=$(basename $(3)).def FLOW_HOOKS=$(PNR_HOOKS) \
	    FLOW_ECO_DIR=$(if $(filter metal_eco,$(1)),$(METAL_ECO_DIR),eco) FLOW_SPARE_PLAN=$(RESULTS)/spares.csv \
	    FLOW_POST_TCL=$(call post_tcl,$(1)) $(PNR_RUN) flow/setup.tcl > $(LOGS)/$(1).log 2>&1; then \
	    grep -E '^Verify:' $(LOGS)/$(1).log || tail -n 30 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	if grep -E $(PNR_SDC_UNMATCHED) $(LOGS)/$(1).log; then \
	    echo "$(1): a constraint names what the design lacks"; exit 1; fi; \
	mv $(3).partial $(3); \
	echo "$(1) $$(( $$(date +%s) - $$start )) s" >> $(LOGS)/times.txt; \
	echo "$(1): done in $$(( $$(date +%s) - $$start )) s"
endef

# Synthesis
$(HASH)/synth: $(DESIGN) $(RTL) FORCE
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC),DEPTH=$(DEPTH) EFFORT=$(SYNTH_EFFORT) TOP=$(TOP) INCLUDES=$(RTL_INCLUDES) SYNTH=$(SYNTH))
$(RESULTS)/1_synth.v: $(HASH)/synth
	@mkdir -p $(RESULTS)/synth $(LOGS)
	@echo "synth: running, log in $(LOGS)/synth.log"
	@start=$$(date +%s); \
	if ! SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL)" SYNTH_INCLUDES="$(RTL_INCLUDES)" DEPTH=$(DEPTH) \
	    SYNTH_OUT=$(RESULTS)/synth SYNTH_SDC=$(SDC_FUNC) SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(LOGS)/synth.log 2>&1; then \
	    tail -n 30 $(LOGS)/synth.log; echo "synth: failed"; exit 1; fi; \
	if grep -E $(SYNTH_SDC_FAILED) $(LOGS)/synth.log; then \
	    echo "synth: a constraint fails or names what the design lacks"; exit 1; fi; \
	cp $(RESULTS)/synth/synth.v $@; \
	echo "synth $$(( $$(date +%s) - $$start )) s" >> $(LOGS)/times.txt; \
	cat $(RESULTS)/synth/synth_summary.txt

ifeq ($(strip $(ECO_BASE_COMMIT)),)

# Floorplan, power grid, scan, placement
$(HASH)/floorplan: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/floorplan.tcl $(call post_tcl,floorplan),PNR=$(PNR) PLATFORM=$(PLATFORM_DIR))
$(RESULTS)/2_floorplan.odb: $(HASH)/floorplan
	$(call run_stage,floorplan,,$@)

$(HASH)/pdn: $(RESULTS)/2_floorplan.odb FORCE
	@test -f flow/pdn.tcl || { echo "pdn: flow/pdn.tcl is missing"; exit 1; }
	$(call stamp,$< $(FLOW_COMMON) flow/pdn.tcl $(call post_tcl,pdn) $(wildcard flow/bumps.tcl))
$(RESULTS)/3_pdn.odb: $(HASH)/pdn
	$(call run_stage,pdn,$(RESULTS)/2_floorplan.odb,$@)

$(HASH)/scan: $(RESULTS)/3_pdn.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/scan.tcl $(call post_tcl,scan))
$(RESULTS)/4_scan.odb: $(HASH)/scan
	$(call run_stage,scan,$(RESULTS)/3_pdn.odb,$@)

$(HASH)/place: $(RESULTS)/4_scan.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/place.tcl $(call post_tcl,place))
$(RESULTS)/5_place.odb: $(HASH)/place
	$(call run_stage,place,$(RESULTS)/4_scan.odb,$@)

# Spare cells, clock tree, routing, ECO, final views
$(HASH)/spares: $(RESULTS)/5_place.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/spares.tcl flow/spare_sites.py $(call post_tcl,spares))
$(RESULTS)/5_1_spares.odb: $(HASH)/spares
	$(call run_stage,spares,$(RESULTS)/5_place.odb,$@)
	@mv $@.partial.csv $(RESULTS)/spares.csv
$(RESULTS)/spares.csv: $(RESULTS)/5_1_spares.odb

$(HASH)/cts: $(RESULTS)/5_1_spares.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/cts.tcl $(call post_tcl,cts))
$(RESULTS)/6_cts.odb: $(HASH)/cts
	$(call run_stage,cts,$(RESULTS)/5_1_spares.odb,$@)

$(HASH)/route: $(RESULTS)/6_cts.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/route.tcl $(call post_tcl,route))
$(RESULTS)/7_route.odb: $(HASH)/route
	$(call run_stage,route,$(RESULTS)/6_cts.odb,$@)

$(HASH)/eco: $(RESULTS)/7_route.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/eco.tcl $(call post_tcl,eco) $(wildcard eco/*.tcl))
$(RESULTS)/8_eco.odb: $(HASH)/eco
	$(call run_stage,eco,$(RESULTS)/7_route.odb,$@)

$(HASH)/final: $(RESULTS)/8_eco.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/final.tcl $(call post_tcl,final))
$(RESULTS)/9_final.odb: $(HASH)/final
	$(call run_stage,final,$(RESULTS)/8_eco.odb,$@)

# Global-route probe of the clock tree stage's database, which feeds no later stage: overflow
# by layer, crowded places and slack by path class before any detailed route
$(HASH)/groute: $(RESULTS)/6_cts.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/groute.tcl checks/path_class_table.tcl)
$(RESULTS)/6_groute.odb: $(HASH)/groute
	$(call run_stage,groute,$(RESULTS)/6_cts.odb,$@)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/groute.log
	@sed -n '/^Path classes: [a-z]* at/,/^Path classes: done/p' $(LOGS)/groute.log
	@sed -n '/^Repaired:/,$$p' $(LOGS)/groute.log | grep -E 'RSZ-0032|GRT-9010|GRT-0752' || true

groute: $(RESULTS)/6_groute.odb
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
scan: $(RESULTS)/4_scan.odb
spares: $(RESULTS)/5_1_spares.odb
cts: $(RESULTS)/6_cts.odb
route: $(RESULTS)/7_route.odb
eco: $(RESULTS)/8_eco.odb

else

# The base: release 1.4's commit, as committed, built in a folder of its own by its own
# flow. Its placed views, spare plan and bump map stand for this layout's.
$(HASH)/base: FORCE
	$(call stamp,/dev/null,COMMIT=$(ECO_BASE_COMMIT) SHA256=$(ECO_BASE_SHA256))
$(ECO_BASE)/9_final.odb: $(HASH)/base
	@echo "base: release commit $(ECO_BASE_COMMIT), log in $(ECO_BASE_DIR)/make.log"
	@git cat-file -e $(ECO_BASE_COMMIT)^{commit} || { echo "base: commit $(ECO_BASE_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(ECO_BASE_DIR) && mkdir -p $(ECO_BASE_DIR)/src
	@git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_DIR)/src
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(ECO_BASE_DIR)/src FLOW_BUILD=$(abspath $(ECO_BASE)) \
	    $(abspath $(ECO_BASE))/9_final.odb > $(ECO_BASE_DIR)/make.log 2>&1 || { tail -n 20 $(ECO_BASE_DIR)/make.log; exit 1; }
	@echo "$(ECO_BASE_SHA256)  $@" | sha256sum --quiet -c - || \
	    { echo "base: $@ differs from the recorded database of commit $(ECO_BASE_COMMIT)"; exit 1; }
	@echo "base: $$(sha256sum $@ | cut -c1-16)..., as recorded"
$(ECO_BASE)/final.def $(ECO_BASE)/5_place.odb $(ECO_BASE)/5_place.def $(ECO_BASE)/5_place.v $(ECO_BASE)/spares.csv \
    $(ECO_BASE)/bumps.csv: $(ECO_BASE)/9_final.odb

$(RESULTS)/spares.csv $(RESULTS)/bumps.csv: $(RESULTS)/%: $(ECO_BASE)/%
	@mkdir -p $(RESULTS)
	cp $< $@

# The placed database comes with its DEF and netlist, which the checks on it read, and
# after the synthesized new RTL, which the outline check counts
$(RESULTS)/5_place.odb: $(ECO_BASE)/9_final.odb $(RESULTS)/1_synth.v
	@mkdir -p $(RESULTS)
	cp $(ECO_BASE)/5_place.def $(ECO_BASE)/5_place.v $(RESULTS)/
	cp $(ECO_BASE)/5_place.odb $@
$(RESULTS)/5_place.def $(RESULTS)/5_place.v: $(RESULTS)/5_place.odb ;

# The base's bump map and placed views come along for the drop analysis and the checks,
# and the synthesized new RTL for the equivalence checks
$(HASH)/metal_eco: $(ECO_BASE)/9_final.odb $(RESULTS)/spares.csv $(RESULTS)/bumps.csv $(RESULTS)/5_place.odb \
    $(RESULTS)/5_place.def $(RESULTS)/5_place.v $(RESULTS)/1_synth.v FORCE
	$(call stamp,$(ECO_BASE)/9_final.odb $(RESULTS)/spares.csv $(FLOW_COMMON) flow/metal_eco.tcl flow/scan_chains.tcl $(wildcard $(METAL_ECO_DIR)/*.tcl))
$(RESULTS)/8_metal_eco.odb: $(HASH)/metal_eco
	@echo "$(ECO_BASE_SHA256)  $(ECO_BASE)/9_final.odb" | sha256sum --quiet -c - || \
	    { echo "metal_eco: $(ECO_BASE)/9_final.odb differs from the recorded database of commit $(ECO_BASE_COMMIT)"; exit 1; }
	$(call run_stage,metal_eco,$(ECO_BASE)/9_final.odb,$@)
	@mv $@.partial.csv $(RESULTS)/spares_taken.csv
	@mv $@.partial.scan.csv $(RESULTS)/scan_chains.csv
$(RESULTS)/spares_taken.csv $(RESULTS)/scan_chains.csv: $(RESULTS)/8_metal_eco.odb

$(HASH)/final: $(RESULTS)/8_metal_eco.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/final.tcl $(call post_tcl,final))
$(RESULTS)/9_final.odb: $(HASH)/final
	$(call run_stage,final,$(RESULTS)/8_metal_eco.odb,$@)

base: $(ECO_BASE)/9_final.odb
metal_eco: $(RESULTS)/8_metal_eco.odb

# Sign-off's count of added cells on two small cases of release 1.4's final DEF, each in a
# build folder of its own: one new net on an unused tie-high cell's output, which adds no
# cell, and one comment line (specification, Spare cells)
FROZEN_CASES = $(FLOW_BUILD)/frozen_cases
frozen-count-cases: $(ECO_BASE)/9_final.odb $(RESULTS)/1_synth.v $(RESULTS)/final.gds
	@for case in tie_connected comment; do \
	    dir=$(FROZEN_CASES)/$$case; rm -rf $$dir && mkdir -p $$dir/base/flow || exit 1; \
	    cp $(ECO_BASE)/final.def $$dir/base/flow/final.def && cp $(RESULTS)/1_synth.v $(RESULTS)/final.gds $$dir/ || exit 1; \
	    changed=$$(python3 tests/cases/frozen_count_case.py $$case $(ECO_BASE)/final.def $$dir/final.def) || exit 1; \
	    signoff run $(SIGNOFF_CONFIG) --only frozen -D build=$$dir -j 4 --out $$dir/run > $$dir/run.log 2>&1; \
	    grep -q '^PASS  frozen' $$dir/run.log || { tail -n 5 $$dir/run.log; echo "frozen-count-cases: frozen did not pass on $$case"; exit 1; }; \
	    echo "frozen-count-cases: $$case ($$changed): $$(python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	        print(", ".join(f"{k} {f[k]}" for k in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")))' $$dir/run/report.json)"; \
	done

.PHONY: frozen-count-cases

# The chains as the ECO stage traced them in the patched layout, with the spare flip-flops
# that it took
SCAN_FLUSH_REPORT := $(LOGS)/metal_eco.log
SCAN_FLUSH_TAKEN := $(RESULTS)/spares_taken.csv

endif

# The reader must know every cell's LEF: without its size a cell flipped in its row (FS)
# is mirrored about its origin and lands one row too low.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
$(HASH)/gds: $(RESULTS)/9_final.odb FORCE
	$(call stamp,$(RESULTS)/final.def flow/merge_gds.py,LEFS=$(GDS_LEFS) CELLS=$(GDS_CELLS))
$(RESULTS)/final.gds: $(HASH)/gds
	$(KLAYOUT) -zz -rd def_file=$(RESULTS)/final.def -rd gds_out=$(RESULTS)/final.partial.gds \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty='fakeram_256x64' -r flow/merge_gds.py > $(LOGS)/gds.log 2>&1 || { tail $(LOGS)/gds.log; exit 1; }
	@mv $(RESULTS)/final.partial.gds $@
	@tail -n 1 $(LOGS)/gds.log

synth: $(RESULTS)/1_synth.v
place: $(RESULTS)/5_place.odb
final: $(RESULTS)/9_final.odb
gds: $(RESULTS)/final.gds

# Checks and pictures on the placed or final DEF
LAST_DEF = $(if $(wildcard $(RESULTS)/final.def),$(RESULTS)/final.def,$(RESULTS)/5_place.def)

check-floorplan: $(RESULTS)/5_place.odb
	FLOW_TOP=$(TOP) CHECK_DEF=$(RESULTS)/5_place.def CHECK_DEPTH=$(DEPTH) CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_EDIT=$(CHECK_EDIT) \
	    $(VIEWER_RUN) checks/floorplan.tcl

# SLVT share of the synthesized netlist and, once built, of the final one
check-slvt: $(RESULTS)/1_synth.v
	tclsh checks/slvt.tcl $(RESULTS)/1_synth.v $(wildcard $(RESULTS)/final.v)

# Outline and starting utilization, on the placed DEF
check-outline: $(RESULTS)/5_place.odb
	FLOW_TOP=$(TOP) CHECK_DEF=$(RESULTS)/5_place.def CHECK_NETLIST=$(RESULTS)/1_synth.v CHECK_EDIT=$(CHECK_EDIT) $(VIEWER_RUN) checks/outline.tcl

# Insertion delay and skew of the register tree and the bank branch, one corner a session
CLOCK_CORNERS := SS FF
check-clocks: $(RESULTS)/9_final.odb
	@for corner in $(CLOCK_CORNERS); do \
	    FLOW_TOP=$(TOP) CHECK_CORNER=$$corner CHECK_DEF=$(RESULTS)/final.def CHECK_SPEF=$(RESULTS)/final.spef \
	        CHECK_SDC=$(SDC_FUNC) CHECK_EDIT=$(CHECK_EDIT) $(VIEWER_RUN) checks/clock_tree.tcl > $(LOGS)/clocks_$$corner.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|Clock arrivals|Bank clock|  )' $(LOGS)/clocks_$$corner.log | grep -v '^  [A-Za-z0-9_]*_ASAP7' ; \
	    if [ $$status -ne 0 ]; then echo "check-clocks: failed at $$corner, log in $(LOGS)/clocks_$$corner.log"; exit 1; fi; \
	done

# Spare cells of the final layout held to the spare stage's plan: each planned spare present
# and in its module, inputs on its tie cells, outputs on nothing, every core flip-flop in reach
SPARE_PLAN = $(RESULTS)/spares.csv
SPARES_TAKEN = $(if $(strip $(ECO_BASE_COMMIT)),$(RESULTS)/spares_taken.csv)
spares_check = FLOW_TOP=$(TOP) CHECK_DEF=$(RESULTS)/final.def CHECK_PLAN=$(SPARE_PLAN) CHECK_TAKEN=$(SPARES_TAKEN) CHECK_EDIT=$(1) \
    $(VIEWER_RUN) checks/spares.tcl > $(LOGS)/check_spares$(2).log 2>&1
check-spares: $(RESULTS)/9_final.odb $(SPARE_PLAN) $(SPARES_TAKEN)
	@mkdir -p $(LOGS)
	@$(call spares_check,,); status=$$?; grep -E '^(PASS|FAIL|Spares|  )' $(LOGS)/check_spares.log; \
	    if [ $$status -ne 0 ]; then echo "check-spares: failed, log in $(LOGS)/check_spares.log"; exit 1; fi

# Bad inputs, each of which must fail at the spare or flip-flop that was changed: a spare
# removed, a spare output on a core net, a spare clock behind a gate, a flip-flop moved away,
# and after a metal-only change a taken spare cut off its net
SPARES_REJECT_CASES = spare_removed:spares_present spare_output_connected:spare_outputs spare_clock_gated:spare_inputs \
    flop_out_of_reach:spare_reach $(if $(SPARES_TAKEN),spare_taken_freed:spare_taken)
check-spares-rejects: $(RESULTS)/9_final.odb $(SPARE_PLAN) $(SPARES_TAKEN)
	@mkdir -p $(LOGS)
	@for case in $(SPARES_REJECT_CASES); do \
	    name=$${case%%:*}; item=$${case##*:}; \
	    if $(call spares_check,tests/faults/$$name.tcl,_$$name); then \
	        echo "check-spares-rejects: the check passed the $$name case"; exit 1; fi; \
	    changed=$$(sed -n 's|^Fault: \([^ /]*\).*|\1|p' $(LOGS)/check_spares_$$name.log); \
	    grep -E '^(Fault|FAIL)' $(LOGS)/check_spares_$$name.log; \
	    test -n "$$changed" && grep -F "FAIL $$item: $$changed" $(LOGS)/check_spares_$$name.log > /dev/null || \
	        { echo "check-spares-rejects: the $$name case failed, but not at $$item; log in $(LOGS)/check_spares_$$name.log"; exit 1; }; \
	done
	@echo "check-spares-rejects: the check rejected all $(words $(SPARES_REJECT_CASES)) bad inputs"

# What-if estimates of the three likely metal-only changes: the nearest free spare of each
# joined pin and the slow corner's setup slack with the spare in the path
spare-paths: $(RESULTS)/9_final.odb
	@FLOW_TOP=$(TOP) CHECK_DEF=$(RESULTS)/final.def CHECK_SDC=$(RESULTS)/final.sdc CHECK_SPEF=$(RESULTS)/final.spef \
	    $(VIEWER_RUN) checks/spare_paths.tcl > $(LOGS)/spare_paths.log 2>&1 || { tail -n 5 $(LOGS)/spare_paths.log; exit 1; }
	@sed -n '/^change /,$$p' $(LOGS)/spare_paths.log

.PHONY: check-spares check-spares-rejects spare-paths eco-paths

# Idle power: sign-off's power check, in a configuration of its own, on the idle stretch of
# the idle run (both clocks running, no event, no APB access), held to 10 mW at TT
IDLE_CONFIG ?= signoff/mbp_slice_idle.toml
IDLE_RUN = $(FLOW_BUILD)/idle_power_run
IDLE_LIMIT_MW := 10
idle-power: $(RESULTS)/final.gds
	@mkdir -p $(LOGS)
	@signoff run $(IDLE_CONFIG) -D build=$(FLOW_BUILD) $(SIGNOFF_DEFINES) --only power --out $(IDLE_RUN) > $(LOGS)/idle_power.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR)|note: activity' $(LOGS)/idle_power.log; \
	    python3 checks/power_limit.py $(IDLE_RUN)/report.json $(IDLE_LIMIT_MW)

# Hold buffers by port group and by the register they feed, on the final DEF
hold-buffers: $(RESULTS)/9_final.odb
	FLOW_TOP=$(TOP) CHECK_DEF=$(RESULTS)/final.def $(VIEWER_RUN) checks/hold_buffers.tcl 2>&1 | sed -n '/^Hold buffers/,$$p'

# Hand-off views, all from the final database: GDS, netlist, LEF abstract, a Liberty model
# for each corner, parasitics, the constraints of each mode, pin order, bump map, the IR
# maps of make ir, and a manifest of the run and every file
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_IR_DIR ?= $(FLOW_BUILD)/ir
SDC_SHIFT ?= constraints/shift.sdc
HANDOFF_RUN = HANDOFF_RESULTS=$(RESULTS) HANDOFF_DIR=$(HANDOFF) FLOW_TOP=$(TOP) $(PNR_RUN) flow/handoff.tcl

# The models' constraints: the functional mode without its driving cells
model_sdc = grep -v '^set_driving_cell' $(SDC_FUNC) > $(1)

# Sign-off's own extraction of the routed layout, a SPEF for each corner, from its
# parasitics check in an output folder of its own. The models are measured on it, the views
# check holds them to it, and the hand-off ships it.
SIGNOFF_RC_RUN = $(FLOW_BUILD)/parasitics_run
SIGNOFF_RC = $(SIGNOFF_RC_RUN)/parasitics
SIGNOFF_RC_JOBS ?= 3
$(SIGNOFF_RC)/SS.spef: $(RESULTS)/9_final.odb
	@mkdir -p $(LOGS)
	@echo "parasitics: sign-off's extraction, log in $(LOGS)/parasitics.log"
	@rm -f $@; if ! signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) $(SIGNOFF_DEFINES) --only parasitics --out $(SIGNOFF_RC_RUN) \
	    -j $(SIGNOFF_RC_JOBS) > $(LOGS)/parasitics.log 2>&1 || ! grep -q '^PASS  parasitics' $(LOGS)/parasitics.log; then \
	    tail -n 20 $(LOGS)/parasitics.log; echo "parasitics: the extraction failed"; exit 1; fi
	@for corner in $(HANDOFF_CORNERS); do test -s $(SIGNOFF_RC)/$$corner.spef || \
	    { echo "parasitics: no $(SIGNOFF_RC)/$$corner.spef"; exit 1; }; done

# Slack of the paths that a metal-only change made, through each of its nets, on
# sign-off's extraction: setup at SS and hold at FF, each corner in a session of its own
eco-paths: $(RESULTS)/9_final.odb $(SIGNOFF_RC)/SS.spef
	@for corner in SS FF; do \
	    FLOW_TOP=$(TOP) CHECK_CORNER=$$corner CHECK_DEF=$(RESULTS)/final.def CHECK_SPEF=$(SIGNOFF_RC)/$$corner.spef \
	        CHECK_SDC=$(SDC_FUNC) $(VIEWER_RUN) checks/eco_paths.tcl > $(LOGS)/eco_paths_$$corner.log 2>&1 || \
	        { tail -n 5 $(LOGS)/eco_paths_$$corner.log; exit 1; }; \
	    echo "eco-paths: $$corner"; sed -n '/^net /,$$p' $(LOGS)/eco_paths_$$corner.log; \
	done

# Each model as the router's writer gives it, with its setup, hold and clock-to-output
# tables then measured again on the block's own timer with sign-off's extraction at every
# point of each table, one session for each corner and part (inputs, rising and falling
# outputs), all side by side
MODEL_WORK = $(FLOW_BUILD)/model
model_tables = FLOW_TOP=$(TOP) MODEL_CORNER=$(1) MODEL_PART=$(2) MODEL_DEF=$(RESULTS)/final.def MODEL_SPEF=$(SIGNOFF_RC)/$(1).spef \
    MODEL_SDC=$(HANDOFF)/model.sdc MODEL_ARCS=$(MODEL_WORK)/arcs_$(1).tsv MODEL_VALUES=$(MODEL_WORK)/values_$(1)_$(2).tsv \
    $(VIEWER_RUN) flow/model_constraints.tcl

# The small text views, also committed under views/
VIEWS := $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib) $(TOP)_pins.csv $(TOP)_bumps.csv $(TOP)_spares.csv $(TOP)_scan.csv

handoff: $(RESULTS)/final.gds $(SIGNOFF_RC)/SS.spef
	@test -f $(HANDOFF_IR_DIR)/ir_summary.csv || { echo "handoff: no IR maps in $(HANDOFF_IR_DIR) (ir_summary.csv is missing);" \
	    "run make ir first, or give their folder as HANDOFF_IR_DIR"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(LOGS)
	@$(call model_sdc,$(HANDOFF)/model.sdc)
	@rm -rf $(MODEL_WORK) && mkdir -p $(MODEL_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: timing model at $$corner"; \
	    HANDOFF_VIEW=model HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/model.sdc HANDOFF_RESULTS=$(RESULTS) HANDOFF_DIR=$(MODEL_WORK) FLOW_TOP=$(TOP) \
	        $(PNR_RUN) flow/handoff.tcl \
	        > $(LOGS)/handoff_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	    if grep -E $(PNR_SDC_UNMATCHED) $(LOGS)/handoff_$$corner.log; then echo "handoff: a constraint names what the design lacks"; exit 1; fi; \
	    python3 flow/model_tables.py arcs $(MODEL_WORK)/$(TOP)_$$corner.lib $(MODEL_WORK)/arcs_$$corner.tsv || exit 1; \
	done
	@pids=""; runs=""; for corner in $(HANDOFF_CORNERS); do for part in inputs outputs_rise outputs_fall; do \
	    $(call model_tables,$${corner},$${part}) > $(LOGS)/model_$${corner}_$$part.log 2>&1 & pids="$$pids $$!"; runs="$$runs $${corner}_$$part"; \
	done; done; \
	failed=""; set -- $$runs; for pid in $$pids; do \
	    wait $$pid || { failed="$$failed $$1"; tail -n 20 $(LOGS)/model_$$1.log; }; \
	    if grep -E $(PNR_SDC_UNMATCHED) $(LOGS)/model_$$1.log; then failed="$$failed $$1"; fi; shift; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: the model tables failed at$$failed"; exit 1; fi
	@for corner in $(HANDOFF_CORNERS); do \
	    grep -hE '^Model: [A-Z]+, [0-9]+ (tables|clock-to-output tables)' $(foreach part,inputs outputs_rise outputs_fall,$(LOGS)/model_$${corner}_$(part).log); \
	    cat $(foreach part,inputs outputs_rise outputs_fall,$(MODEL_WORK)/values_$${corner}_$(part).tsv) > $(MODEL_WORK)/values_$$corner.tsv; \
	    python3 flow/model_tables.py write $(MODEL_WORK)/$(TOP)_$$corner.lib $(MODEL_WORK)/values_$$corner.tsv \
	        $(HANDOFF)/$(TOP)_$$corner.lib || exit 1; \
	done
	@for mode in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do \
	    HANDOFF_VIEW=sdc HANDOFF_MODE=$${mode%%:*} HANDOFF_SDC=$${mode#*:} $(HANDOFF_RUN) > $(LOGS)/handoff_$${mode%%:*}.log 2>&1 || \
	        { tail -n 20 $(LOGS)/handoff_$${mode%%:*}.log; exit 1; }; \
	    if grep -E $(PNR_SDC_UNMATCHED) $(LOGS)/handoff_$${mode%%:*}.log; then echo "handoff: a constraint names what the design lacks"; exit 1; fi; \
	done
	@HANDOFF_VIEW=abstract $(HANDOFF_RUN) > $(LOGS)/handoff.log 2>&1 || { tail -n 20 $(LOGS)/handoff.log; exit 1; }
	@grep '^Handoff:' $(LOGS)/handoff.log
	@rm $(HANDOFF)/model.sdc
	@cp $(RESULTS)/final.gds $(HANDOFF)/$(TOP).gds
	@cp $(RESULTS)/final.v $(HANDOFF)/$(TOP).v
	@for corner in $(HANDOFF_CORNERS); do \
	    sed 's/^\*DATE .*/*DATE ""/' $(SIGNOFF_RC)/$$corner.spef > $(MODEL_WORK)/$$corner.spef; \
	    cmp -s $(MODEL_WORK)/SS.spef $(MODEL_WORK)/$$corner.spef || \
	        { echo "handoff: sign-off's extraction differs between SS and $$corner, and the hand-off ships one SPEF"; exit 1; }; \
	done
	@cp $(MODEL_WORK)/SS.spef $(HANDOFF)/$(TOP).spef
	@cp -r $(HANDOFF_IR_DIR) $(HANDOFF)/ir
	@{ echo "# Hand-off of $(TOP), written by make handoff"; \
	   echo "commit: $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)"; \
	   echo "build: $(abspath $(FLOW_BUILD))"; \
	   echo "database: $$(sha256sum $(abspath $(RESULTS)/9_final.odb))"; \
	   echo "corners: $(HANDOFF_CORNERS)"; \
	   echo "note: $(TOP).spef is sign-off's own extraction of the layout (its parasitics check), the same at SS, TT and FF, with its date line emptied; the final stage's own extraction is not shipped."; \
	   echo "note: each Liberty model is written in a session of its own corner, in the func mode from $(SDC_FUNC) without its set_driving_cell lines."; \
	   echo "note: each model's setup, hold and clock-to-output tables are measured again on the block's timer with sign-off's extraction, at every point of each table, with no input delay and no clock uncertainty (flow/model_constraints.tcl)."; \
	   echo "note: the SDC files are the func and shift modes as the timer reads them at $(firstword $(HANDOFF_CORNERS)), after the clock tree."; \
	   echo "note: $(TOP)_spares.csv places every spare cell of the spare stage's plan (instance, cell, lower-left corner, orientation, module, and whether it is still free)."; \
	   echo "note: $(TOP)_scan.csv gives each scan chain's flip-flops in shift order from scan_in, as traced in the layout."; \
	   echo "note: ir/ is a copy of $(abspath $(HANDOFF_IR_DIR)), which make ir writes from the final.def of its build, with the per-instance power of sign-off's power check on the peak workload."; \
	   echo "files:"; \
	   cd $(HANDOFF) && find . -type f ! -name 'manifest.txt*' | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum; } > $(HANDOFF)/manifest.txt.partial
	@mv $(HANDOFF)/manifest.txt.partial $(HANDOFF)/manifest.txt
	@echo "handoff: $$(grep -c '^[0-9a-f]\{64\}  ' $(HANDOFF)/manifest.txt) files in $(HANDOFF), listed in manifest.txt"

# Committed copies of the small views, each as the manifest of the last hand-off lists it
views:
	@for view in $(VIEWS); do \
	    test -f $(HANDOFF)/$$view || { echo "views: $(HANDOFF)/$$view is missing; run make handoff first"; exit 1; }; \
	    grep -qxF "$$(cd $(HANDOFF) && sha256sum $$view)" $(HANDOFF)/manifest.txt || \
	        { echo "views: $$view differs from the manifest of $(HANDOFF)"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)
	@for view in $(VIEWS); do cp $(HANDOFF)/$$view $(VIEWS_DIR)/$$view; done
	@echo "views: $(VIEWS) copied from $(HANDOFF) to $(VIEWS_DIR)"

# The committed views held to the routed block: LEF, pin order and bump map against the
# DEF, and each corner's Liberty model against the timer
VIEWS_DIR ?= views
VIEWS_CHECK = $(FLOW_BUILD)/check_views
VIEWS_BAD = $(VIEWS_CHECK)/bad
views_check = FLOW_TOP=$(TOP) CHECK_PART=$(2) CHECK_VIEWS=$(1) CHECK_DEF=$(RESULTS)/final.def CHECK_SPEF=$(SIGNOFF_RC)/$(2).spef \
    CHECK_SDC=$(VIEWS_CHECK)/model.sdc CHECK_BUMPS=$(RESULTS)/bumps.csv $(VIEWER_RUN) checks/views.tcl > $(LOGS)/views_$(3).log 2>&1

check-views: $(RESULTS)/9_final.odb $(SIGNOFF_RC)/SS.spef
	@mkdir -p $(VIEWS_CHECK) $(LOGS)
	@$(call model_sdc,$(VIEWS_CHECK)/model.sdc)
	@pids=""; for part in layout $(HANDOFF_CORNERS); do \
	    $(call views_check,$(VIEWS_DIR),$$part,$$part) & pids="$$pids $$!"; \
	done; \
	failed=""; set -- layout $(HANDOFF_CORNERS); for pid in $$pids; do \
	    wait $$pid; status=$$?; \
	    grep -E '^(PASS|FAIL|Arcs|  )' $(LOGS)/views_$$1.log; \
	    if [ $$status -ne 0 ]; then failed="$$failed $$1"; echo "check-views: $$1 failed, log in $(LOGS)/views_$$1.log"; fi; \
	    shift; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: failed at$$failed"; exit 1; fi; \
	echo "check-views: the views in $(VIEWS_DIR) agree with the block"

# Bad inputs, which the check must reject by the arc or pin that was changed: the Liberty
# model at SS with one setup value moved, the same model with one hold table wrong at its
# last index alone, the same model with one clock to output table moved, and the LEF with
# one pin moved a track
check-views-rejects: $(RESULTS)/9_final.odb $(SIGNOFF_RC)/SS.spef
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD) $(LOGS)
	@$(call model_sdc,$(VIEWS_CHECK)/model.sdc)
	@cp $(addprefix $(VIEWS_DIR)/,$(VIEWS)) $(VIEWS_BAD)/
	@for case in changed_arc:$(TOP)_SS.lib:SS changed_last:$(TOP)_SS.lib:SS changed_output:$(TOP)_SS.lib:SS moved_pin:$(TOP).lef:layout; do \
	    name=$${case%%:*}; file=$$(echo $$case | cut -d: -f2); part=$${case##*:}; \
	    cp $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP).lef $(VIEWS_BAD)/; \
	    changed=$$(python3 tests/cases/views_$$name.py $(VIEWS_DIR)/$$file $(VIEWS_BAD)/$$file) || exit 1; \
	    echo "check-views-rejects: $$name, $$changed"; \
	    if $(call views_check,$(VIEWS_BAD),$$part,bad_$$name); then \
	        echo "check-views-rejects: the check passed the $$name case"; exit 1; fi; \
	    grep -E '^FAIL' $(LOGS)/views_bad_$$name.log; \
	    grep -E '^FAIL' $(LOGS)/views_bad_$$name.log | grep -qF "$${changed%% *}" || \
	        { echo "check-views-rejects: the $$name case failed, but not at what was changed; log in $(LOGS)/views_bad_$$name.log"; exit 1; }; \
	done
	@echo "check-views-rejects: the check rejected all four bad inputs"

.PHONY: views check-views check-views-rejects

# Small copies of the 1.25 times drop maps for the documents
IR_PICTURE_WIDTH ?= 700
IR_PICTURE_SUFFIX = $(if $(filter compact depth12,$(GRADE)),_$(GRADE))
ir-pictures:
	@test -f $(FLOW_BUILD)/ir/VDD_1.25.png -a -f $(FLOW_BUILD)/ir/VSS_1.25.png || { echo "ir-pictures: run make ir first"; exit 1; }
	convert $(FLOW_BUILD)/ir/VDD_1.25.png -resize $(IR_PICTURE_WIDTH)x doc/ir_vdd_1.25$(IR_PICTURE_SUFFIX).png
	convert $(FLOW_BUILD)/ir/VSS_1.25.png -resize $(IR_PICTURE_WIDTH)x doc/ir_vss_1.25$(IR_PICTURE_SUFFIX).png

# Current of each bump at the workload's power, each instance drawing from the nearest bump
# of each rail (checks/bump_currents.py), from the power run of make ir
bump-currents: $(IR_POWER)
	@python3 checks/bump_currents.py $(RESULTS)/bumps.csv $(RESULTS)/final.def $(IR_POWER) --lef $(wordlist 2,99,$(GDS_LEFS))

.PHONY: bump-currents

# Drop estimate of the grid before any routed run: make ir's solver on the clock tree
# stage's layout, with each instance's power taken by name from the 1.25 GHz grade's
# sign-off power report, an instance that report lacks priced at the mean of its cell, and
# all of it scaled to GRID_ESTIMATE_MW (flow/grid_power_estimate.py)
GRID_ESTIMATE = $(FLOW_BUILD)/grid_estimate
GRID_ESTIMATE_REF_BUILD ?= $(if $(GRADE_REF_BUILD),$(GRADE_REF_BUILD),$(FLOW_BUILD))
GRID_ESTIMATE_REF = $(GRID_ESTIMATE_REF_BUILD)/power_run/power/instances.tsv
GRID_ESTIMATE_MW ?= 58.33
grid-estimate: $(RESULTS)/6_cts.odb
	@mkdir -p $(GRID_ESTIMATE) $(LOGS)
	@test -s $(GRID_ESTIMATE_REF) || env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory GRADE=1g25 \
	    FLOW_BUILD=$(GRID_ESTIMATE_REF_BUILD) $(GRID_ESTIMATE_REF) > $(LOGS)/grid_estimate_ref.log 2>&1 || \
	    { tail -n 20 $(LOGS)/grid_estimate_ref.log; exit 1; }
	@FLOW_TOP=$(TOP) FLOW_IN=$(RESULTS)/6_cts.odb FLOW_DEF=$(GRID_ESTIMATE)/6_cts.def $(PNR_RUN) flow/write_def.tcl \
	    > $(LOGS)/grid_estimate_def.log 2>&1 || { tail -n 20 $(LOGS)/grid_estimate_def.log; exit 1; }
	@python3 flow/grid_power_estimate.py $(GRID_ESTIMATE_REF) $(GRID_ESTIMATE)/6_cts.def $(GRID_ESTIMATE)/power.tsv $(GRID_ESTIMATE_MW)
	@FLOW_TOP=$(TOP) IR_DEF=$(GRID_ESTIMATE)/6_cts.def IR_BUMPS=$(RESULTS)/bumps.csv IR_POWER=$(GRID_ESTIMATE)/power.tsv \
	    IR_OUT=$(GRID_ESTIMATE) IR_SCALES="1.0 1.25" IR_POWER_FACTOR=1.0 $(VIEWER_RUN) -threads 1 checks/ir.tcl \
	    > $(LOGS)/grid_estimate.log 2>&1; status=$$?; grep -E '^IR' $(LOGS)/grid_estimate.log; exit $$status

.PHONY: grid-estimate

picture: $(RESULTS)/5_place.odb
	@mkdir -p $(dir $(PICTURE))
	FLOW_TOP=$(TOP) PICTURE_DEF=$(LAST_DEF) PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER_RUN) flow/picture.tcl

early: $(RESULTS)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) $(SIGNOFF_DEFINES) --early $(RESULTS)/5_place.def

# The whole sign-off of the final layout, and the project's own checks beside it
SIGNOFF_OUT ?= build/signoff/$(notdir $(FLOW_BUILD))
SIGNOFF_JOBS ?= 8
# The drop maps, sign-off's extraction and the hand-off come first, since sign-off proves
# the committed views equal to the ones just built. The Liberty check runs beside the
# sign-off command, and the marker check reads its drc report. Every check runs even when an earlier one fails.
OWN_CHECKS := check-slvt check-outline check-clocks check-spares idle-power xcheck check-assertions scan-flush drc-pins \
    $(if $(filter 1g4,$(GRADE)),check-grade-match) $(if $(filter compact depth12,$(GRADE)),check-floorplan)
signoff: $(RESULTS)/final.gds $(if $(filter 1g4 compact depth12,$(GRADE)),grade-ref)
	$(MAKE) -j 2 ir $(SIGNOFF_RC)/SS.spef
	$(MAKE) handoff
	@mkdir -p $(LOGS)
	@failed=""; \
	$(MAKE) check-views > $(LOGS)/check_views.log 2>&1 & views=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || failed="signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	wait $$views || failed="$$failed check-views"; \
	grep -E '^(FAIL|check-views)' $(LOGS)/check_views.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check passed"

# Continuous integration, as .ci/run calls it
ci:
	checks/ci.sh

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(FLOW_BUILD)

# Own checks of the RTL and the final netlist
include checks/checks.mk
include checks/assertions.mk
include checks/hold.mk

# The 1.4 GHz grade against the 1.25 GHz grade where it must drop into the same place: its
# LEF against release 1.5's in size and pins, its bump map against that grade's committed
# one, and its grid against that grade's final layout, supply wire by supply wire. The LEF
# and bump map are the hand-off's, or those of GRADE_MATCH_VIEWS (CI gives the committed ones).
GRADE_MATCH = $(FLOW_BUILD)/grade_match
GRADE_MATCH_VIEWS ?= $(HANDOFF)
grade_match = python3 checks/grade_match.py $(1) views/mbp_slice.lef $(2) views/mbp_slice_bumps.csv $(3) $(GRADE_REF_BUILD)/final.def
check-grade-match: $(RESULTS)/9_final.odb grade-ref
	@test "$(GRADE)" = 1g4 || { echo "check-grade-match: a check of GRADE=1g4"; exit 1; }
	@test -f $(GRADE_MATCH_VIEWS)/$(TOP).lef || { echo "check-grade-match: no $(GRADE_MATCH_VIEWS)/$(TOP).lef; run make GRADE=1g4 handoff first"; exit 1; }
	@$(call grade_match,$(GRADE_MATCH_VIEWS)/$(TOP).lef,$(GRADE_MATCH_VIEWS)/$(TOP)_bumps.csv,$(RESULTS)/final.def)

# Bad inputs, each of which must fail at its own item: a LEF pin moved one track, a bump
# moved a micron and a supply stripe moved a micron
check-grade-match-rejects: $(RESULTS)/9_final.odb grade-ref
	@test -f $(GRADE_MATCH_VIEWS)/$(TOP).lef || { echo "check-grade-match-rejects: no $(GRADE_MATCH_VIEWS)/$(TOP).lef; run make GRADE=1g4 handoff first"; exit 1; }
	@rm -rf $(GRADE_MATCH) && mkdir -p $(GRADE_MATCH)
	@for case in moved_pin:lef:$(TOP).lef moved_bump:bumps:$(TOP)_bumps.csv moved_strap:grid:final.def; do \
	    name=$${case%%:*}; item=$$(echo $$case | cut -d: -f2); file=$${case##*:}; \
	    lef=$(GRADE_MATCH_VIEWS)/$(TOP).lef; bumps=$(GRADE_MATCH_VIEWS)/$(TOP)_bumps.csv; def=$(RESULTS)/final.def; \
	    case $$item in lef) source=$$lef; lef=$(GRADE_MATCH)/$$file;; bumps) source=$$bumps; bumps=$(GRADE_MATCH)/$$file;; \
	        grid) source=$$def; def=$(GRADE_MATCH)/$$file;; esac; \
	    changed=$$(python3 tests/cases/grade_match_bad.py $$name $$source $(GRADE_MATCH)/$$file) || exit 1; \
	    echo "check-grade-match-rejects: $$name, $$changed"; \
	    if $(call grade_match,$$lef,$$bumps,$$def) > $(GRADE_MATCH)/$$name.log; then \
	        echo "check-grade-match-rejects: the check passed the $$name case"; exit 1; fi; \
	    grep '^FAIL' $(GRADE_MATCH)/$$name.log; \
	    test "$$(grep -c '^FAIL' $(GRADE_MATCH)/$$name.log)" = 1 && grep -q "^FAIL grade_$$item:" $(GRADE_MATCH)/$$name.log || \
	        { echo "check-grade-match-rejects: the $$name case failed, but not at grade_$$item alone"; exit 1; }; \
	    rm $(GRADE_MATCH)/$$file; \
	done
	@echo "check-grade-match-rejects: the check rejected all three bad inputs"

# The 1.25 GHz grade's final layout in its own build folder, built by its own make, which
# the 1.4 GHz grade's [frozen] and grid compare and the compact derivative's [frozen] read
grade-ref:
	@test "$(GRADE)" = 1g4 -o "$(GRADE)" = compact -o "$(GRADE)" = depth12 || { echo "grade-ref: a target of GRADE=1g4, compact or depth12"; exit 1; }
	@mkdir -p $(LOGS)
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory GRADE=1g25 FLOW_BUILD=$(GRADE_REF_BUILD) \
	    $(GRADE_REF_BUILD)/9_final.odb > $(LOGS)/grade_ref.log 2>&1 || { tail -n 20 $(LOGS)/grade_ref.log; exit 1; }
	@test -s $(GRADE_REF_BUILD)/final.def || { echo "grade-ref: no $(GRADE_REF_BUILD)/final.def"; exit 1; }

.PHONY: check-grade-match check-grade-match-rejects grade-ref

# Setup and hold slack by path class (checks/path_classes.tcl), each corner in a session of
# its own: setup at SS, hold at SS and FF. PATH_STAGE=place reads the placed DEF with
# placement estimates and ideal clocks; final reads the final DEF with sign-off's extraction
# of each corner from PATH_SPEF_DIR (by default that of the parasitics run of make signoff).
PATH_STAGE ?= final
PATH_SPEF_DIR ?= $(SIGNOFF_RC)
PATH_DIR = $(REPORTS)/path_classes_$(PATH_STAGE)
path_final = $(filter-out place,$(PATH_STAGE))
path-classes: $(if $(path_final),$(RESULTS)/9_final.odb,$(RESULTS)/5_place.odb)
	@mkdir -p $(PATH_DIR)
	@for run in SS:setup SS:hold FF:hold; do corner=$${run%%:*}; check=$${run##*:}; \
	    spef=$(if $(path_final),$(PATH_SPEF_DIR)/$$corner.spef); \
	    if [ -n "$$spef" ] && [ ! -s "$$spef" ]; then echo "path-classes: no $$spef; give PATH_SPEF_DIR"; exit 1; fi; \
	    FLOW_TOP=$(TOP) CHECK_CORNER=$$corner CHECK_CHECK=$$check CHECK_SDC=$(SDC_FUNC) CHECK_SPEF=$$spef \
	    CHECK_DEF=$(if $(path_final),$(RESULTS)/final.def,$(RESULTS)/5_place.def) CHECK_PROPAGATED=$(if $(path_final),1,0) \
	    $(VIEWER_RUN) checks/path_classes.tcl > $(PATH_DIR)/$${corner}_$$check.log 2>&1 || \
	    { tail -n 5 $(PATH_DIR)/$${corner}_$$check.log; exit 1; }; \
	    sed -n '/^Path classes:/,$$p' $(PATH_DIR)/$${corner}_$$check.log; \
	done

# Hold at FF in the functional mode on the final stage's own extraction against sign-off's
# (checks/hold_compare.tcl), one session for each, side by side, then joined endpoint by
# endpoint (checks/hold_compare.py): the 100 worst endpoints of each extraction, the slack
# of each on both, and a verdict against a 2 ps bound. A difference over the bound is
# reported, not failed. Sign-off's own hold figure, where its report is found, stands beside.
HOLD_COMPARE_DIR = $(REPORTS)/hold_compare
HOLD_COMPARE_COUNT ?= 100
HOLD_COMPARE_BOUND ?= 2
HOLD_COMPARE_REPORT ?= $(wildcard $(SIGNOFF_OUT)/report.json)

# $(1) session, $(2) SPEF
hold_compare_run = FLOW_TOP=$(TOP) CHECK_CORNER=FF CHECK_DEF=$(RESULTS)/final.def CHECK_SDC=$(SDC_FUNC) CHECK_SPEF=$(2) \
    CHECK_ENDPOINTS=$(HOLD_COMPARE_DIR)/$(1).tsv $(VIEWER_RUN) -threads 2 checks/hold_compare.tcl > $(HOLD_COMPARE_DIR)/$(1).log 2>&1

# $(1) the flow's list, $(2) sign-off's list
hold_compare_join = python3 checks/hold_compare.py $(1) $(2) --count $(HOLD_COMPARE_COUNT) --bound $(HOLD_COMPARE_BOUND) --corner FF \
    $(if $(HOLD_COMPARE_REPORT),--signoff-report $(HOLD_COMPARE_REPORT) --layout $(RESULTS)/final.def)

hold-compare: $(RESULTS)/9_final.odb $(SIGNOFF_RC)/SS.spef
	@rm -rf $(HOLD_COMPARE_DIR) && mkdir -p $(HOLD_COMPARE_DIR)
	@echo "hold-compare: two sessions at FF, logs in $(HOLD_COMPARE_DIR)"
	@start=$$(date +%s); \
	$(call hold_compare_run,flow,$(RESULTS)/final.spef) & flow=$$!; \
	$(call hold_compare_run,signoff,$(SIGNOFF_RC)/FF.spef) & signoff=$$!; \
	failed=""; wait $$flow || failed="$$failed flow"; wait $$signoff || failed="$$failed signoff"; \
	grep -h -E '^(Hold compare|FAIL)' $(HOLD_COMPARE_DIR)/flow.log $(HOLD_COMPARE_DIR)/signoff.log; \
	for run in $$failed; do tail -n 5 $(HOLD_COMPARE_DIR)/$$run.log; done; \
	if [ -n "$$failed" ]; then echo "hold-compare: failed at$$failed"; exit 1; fi; \
	echo "hold-compare: both sessions done in $$(( $$(date +%s) - $$start )) s"
	@$(call hold_compare_join,$(HOLD_COMPARE_DIR)/flow.tsv,$(HOLD_COMPARE_DIR)/signoff.tsv) > $(HOLD_COMPARE_DIR)/report.txt || \
	    { echo "hold-compare: the join failed"; exit 1; }
	@cat $(HOLD_COMPARE_DIR)/report.txt

# A bad input, which the join must reject by the endpoint that was changed: sign-off's list
# with its worst endpoint removed (tests/cases/hold_compare_dropped.py)
HOLD_COMPARE_BAD = $(HOLD_COMPARE_DIR)/bad
hold-compare-rejects: hold-compare
	@rm -rf $(HOLD_COMPARE_BAD) && mkdir -p $(HOLD_COMPARE_BAD)
	@dropped=$$(python3 tests/cases/hold_compare_dropped.py $(HOLD_COMPARE_DIR)/signoff.tsv $(HOLD_COMPARE_BAD)/signoff.tsv) || exit 1; \
	echo "hold-compare-rejects: sign-off's list without $$dropped"; \
	if $(call hold_compare_join,$(HOLD_COMPARE_DIR)/flow.tsv,$(HOLD_COMPARE_BAD)/signoff.tsv) > $(HOLD_COMPARE_BAD)/dropped.log 2>&1; then \
	    echo "hold-compare-rejects: the join passed sign-off's list with an endpoint removed"; exit 1; fi; \
	grep '^hold_compare:' $(HOLD_COMPARE_BAD)/dropped.log; \
	grep '^hold_compare:' $(HOLD_COMPARE_BAD)/dropped.log | grep -qF "$$dropped" || \
	    { echo "hold-compare-rejects: the join failed, but not at the endpoint removed; log in $(HOLD_COMPARE_BAD)/dropped.log"; exit 1; }
	@echo "hold-compare-rejects: the join rejected the bad input"

.PHONY: path-classes hold-compare hold-compare-rejects
