# equivalence of each level's last netlist with the RTL; see tools/README.rst
# reads RTL, LIBS and LEVEL_MACRO_LIBS of the Makefile

EQ_THREADS ?= 3
EQ_BUDGET_S ?= 900
EQ_CHECKS ?= build/checks
EQ_WORK ?= build/eq
EQ_FAULT ?=

ers_link_rx_NETLIST ?= build/flow/ers_link_rx/final.v
ers_slice_NETLIST ?= build/flow/ers_slice/final.v
ers_link_rx_EQ_BOXES :=
ers_slice_EQ_BOXES := ers_link_rx

# scan shift is held off, and the scan outputs, which the RTL ties or passes through, are left out
EQ_HELD := scan_en=0
EQ_REMOVED := scan_out

.PHONY: equivalence-ers_link_rx equivalence-ers_slice
equivalence-ers_link_rx equivalence-ers_slice: equivalence-%:
	@echo "equivalence of $* ($($*_NETLIST))"
	@EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) tools/eqcheck.sh --level $* \
	  --netlist $($*_NETLIST) --stages build/flow/$*/synth/stages \
	  --report $(EQ_CHECKS)/$*/equivalence.rpt --work $(EQ_WORK)/$*$(if $(EQ_FAULT),-fault) \
	  $(foreach box,$($*_EQ_BOXES),--box $(box)) $(foreach lib,$(LIBS) $($*_MACRO_LIBS),--lib $(lib)) \
	  $(foreach pair,$(EQ_HELD),--hold $(pair)) $(foreach port,$(EQ_REMOVED),--remove-output $(port)) \
	  $(foreach fault,$(EQ_FAULT),--fault $(fault)) -- $(RTL)
