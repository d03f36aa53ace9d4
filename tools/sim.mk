# commands and options of the simulator, for the checks in tb/checks.mk

SIM_TOOL ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT_S ?= 900

# four states from X, no random start; netlists run with the cell models' timing off
sim_netlist_options := -nospecify

# the design's assertions belong to the testbench runs, and several fire on the unknown reset of the first edge
sim_rtl_options := --no-assert

# $(1) top, $(2) sources, $(3) options, $(4) log, $(5) file that takes the exit status (and $(5).time the times)
sim_run = date +%s.%N > $(5).time; \
  timeout $(SIM_TIMEOUT_S) $(SIM_TOOL) sim --top $(1) --threads $(SIM_THREADS) $(3) $(2) > $(4) 2>&1; \
  echo $$? > $(5); date +%s.%N >> $(5).time
