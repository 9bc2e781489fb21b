# Assertions of the RTL on the locked testbench. Every run from a random two-state start of
# the design must fire none, and each broken copy under tests/cases must fire its own.

ASSERTIONS_BUILD = $(CHECKS_BUILD)/assertions
ASSERTIONS_SEEDS ?= $(shell seq 16)
ASSERTIONS_THREADS ?= 4
ASSERTIONS_JOBS = $(shell echo $$(( $(ASSERTIONS_THREADS) / $(SIM_BENCH_THREADS) )))
ASSERTIONS_MODELS := $(RAM_MODEL) models/ICGx2_ASAP7_75t_L.sv
ASSERTIONS_CASES = $(sort $(wildcard tests/cases/assertion_*.sed))

# $(1) mode, clean or rejects
assertions_run = ASSERTIONS_DIR=$(ASSERTIONS_BUILD) ASSERTIONS_DESIGN=$(DESIGN) ASSERTIONS_MODELS="$(ASSERTIONS_MODELS)" \
    ASSERTIONS_SEEDS="$(ASSERTIONS_SEEDS)" ASSERTIONS_JOBS=$(ASSERTIONS_JOBS) ASSERTIONS_CASES="$(ASSERTIONS_CASES)" \
    SIM_COMMAND="$(SIM_BENCH_RUN) $(SIM_DEPTH)" SIM_TOP="$(SIM_TOP)" SIM_TIMESCALE="$(SIM_TIMESCALE)" \
    SIM_START="$(call SIM_RANDOM_START,SEED,$(TOP))" SIM_ASSERT_FAILED="$(SIM_ASSERT_FAILED)" checks/assertions.sh $(1)

check-assertions:
	@$(call assertions_run,clean)

check-assertions-rejects:
	@$(call assertions_run,rejects)

.PHONY: check-assertions check-assertions-rejects
