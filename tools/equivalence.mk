# equivalence of each level's last netlist with the RTL; see tools/README.rst
# reads RTL, LIBS and LEVEL_MACRO_LIBS of the Makefile

EQ_THREADS ?= 3
EQ_BUDGET_S ?= 900
EQ_CHECKS ?= build/checks
EQ_WORK ?= build/eq
EQ_FAULT ?=

$(foreach level,$(LEVELS),$(eval $(level)_NETLIST ?= build/flow/$(level)/final.v))
$(foreach level,$(LEVELS),$(eval $(level)_STAGES ?= build/flow/$(level)/synth/stages))
$(foreach level,$(LEVELS),$(eval $(level)_EQ_BOXES := $($(level)_BLOCKS)))

# scan shift is held off, and the scan outputs, which the RTL ties or passes through, are left out
EQ_HELD := scan_en=0
EQ_REMOVED := scan_out

# $(1) level, $(2) report folder, $(3) work folder, $(4) faults
eq_command = EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) tools/eqcheck.sh --level $(1) \
  --netlist $($(1)_NETLIST) --stages $($(1)_STAGES) \
  --report $(2)/$(1)/equivalence.rpt --work $(3) \
  $(foreach box,$($(1)_EQ_BOXES),--box $(box)) $(foreach lib,$(LIBS) $($(1)_MACRO_LIBS),--lib $(lib)) \
  $(foreach pair,$(EQ_HELD),--hold $(pair)) $(foreach port,$(EQ_REMOVED),--remove-output $(port)) \
  $(foreach fault,$(4),--fault '$(fault)') -- $(RTL)

.PHONY: $(addprefix equivalence-,$(LEVELS)) equivalence-selftest
$(addprefix equivalence-,$(LEVELS)): equivalence-%:
	@echo "equivalence of $* ($($*_NETLIST))"
	@$(call eq_command,$*,$(EQ_CHECKS),$(EQ_WORK)/$*$(if $(EQ_FAULT),-fault),$(EQ_FAULT))

# passes only if the receiver's check finds the OR put in place of the AND before a beat-number register
equivalence-selftest:
	@echo "equivalence of ers_link_rx with a fault ($(ers_link_rx_NETLIST))"
	@status=0; $(call eq_command,ers_link_rx,$(EQ_CHECKS)/selftest,$(EQ_WORK)/selftest,@u_framer.out_beat[0]) \
	  > /dev/null || status=$$?; \
	cat $(EQ_CHECKS)/selftest/ers_link_rx/equivalence.rpt; \
	if [ $$status -eq 1 ]; then echo "equivalence selftest passed: the fault was found"; \
	else echo "equivalence selftest FAILED: exit $$status, not 1"; exit 1; fi
