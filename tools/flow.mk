# commands of the tools that run each step; see tools/README.rst

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

synth_cmd = $(SYNTH_TOOL) tools/synth.tcl
pnr_cmd = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# settings that the layout scripts read, in the router's own terms
export PNR_HOOK_DIR := $(CURDIR)/tools/hooks

# folder of the sign-off helper that the constraints source
export SDC_HELPER_DIR ?= /opt/signoff
