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
