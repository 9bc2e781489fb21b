# HOLD testbench on the RTL, each test from each seed, and the broken copies under
# tests/cases that it must fail. The bench's files and timescale are those of its
# [[extra_bench]] entry in the sign-off configuration.

HOLD_BUILD = $(CHECKS_BUILD)/hold
HOLD_CONFIG ?= signoff/mbp_slice.common.toml
HOLD_TOP := mbp_hold_tb
HOLD_SEEDS ?= 1 2 3
HOLD_TESTS ?= hold hold_room
HOLD_REJECT_TESTS ?= hold
HOLD_THREADS ?= 4
HOLD_JOBS = $(shell echo $$(( $(HOLD_THREADS) / $(SIM_BENCH_THREADS) )))
HOLD_MODELS := $(RAM_MODEL) models/ICGx2_ASAP7_75t_L.sv
HOLD_CASES = $(sort $(wildcard tests/cases/hold_*.sed))

# $(1) mode, clean or rejects
hold_run = HOLD_DIR=$(HOLD_BUILD) HOLD_DESIGN=$(DESIGN) HOLD_CONFIG=$(HOLD_CONFIG) HOLD_TOP=$(HOLD_TOP) \
    HOLD_MODELS="$(HOLD_MODELS)" HOLD_SEEDS="$(HOLD_SEEDS)" HOLD_TESTS="$(HOLD_TESTS)" \
    HOLD_REJECT_TESTS="$(HOLD_REJECT_TESTS)" HOLD_JOBS=$(HOLD_JOBS) HOLD_CASES="$(HOLD_CASES)" \
    SIM_COMMAND="$(SIM_BENCH_RUN) $(SIM_DEPTH)" SIM_TOP="$(SIM_TOP)" SIM_TIMESCALE="$(SIM_TIMESCALE)" checks/hold_bench.sh $(1)

check-hold:
	@$(call hold_run,clean)

check-hold-rejects:
	@$(call hold_run,rejects)

.PHONY: check-hold check-hold-rejects
