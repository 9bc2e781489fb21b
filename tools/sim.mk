# Simulator of the project's own checks. Poppy compiles and runs in one call, in four
# states, with every variable unknown at the start, and exits 1 on $error or $fatal.
SIM := poppy
SIM_THREADS ?= 3
SIM_RUN = $(SIM) sim --threads 1 --build-threads $(SIM_THREADS)

# Options: root module, a file of library modules that are never tops, and cell models
# without their specify blocks (no delays, no timing checks)
SIM_TOP := --top
SIM_LIBRARY := -v
SIM_NO_TIMING := -nospecify

SIM_VERSION = $(SIM) --version

# Testbench runs of the assertion check, each on one thread that simulates and one that
# builds, with every failed assertion on one line that names its label
SIM_BENCH_RUN = $(SIM) sim --threads 1 --build-threads 1 --messages verilator
SIM_BENCH_THREADS := 2
SIM_TIMESCALE := --timescale
SIM_ASSERT_FAILED := Assertion failed in

# Random two-state start of one module and all below it: $(1) seed, $(2) module
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# A macro of the sources: $(1) NAME=VALUE
SIM_DEFINE = +define+$(1)
