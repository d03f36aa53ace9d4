# equivalence of each level's last netlist with the RTL; see tools/README.rst
# reads RTL, LIBS and LEVEL_MACRO_LIBS of the Makefile

EQ_THREADS ?= 3
EQ_BUDGET_S ?= 900
EQ_CHECKS ?= build/checks
EQ_WORK ?= build/eq
EQ_FAULT ?=
EQ_LAYOUTS ?= $(or $(LAYOUTS),build/flow)
EQ_LEVELS := ers_link_rx ers_bank ers_slice

$(foreach level,$(EQ_LEVELS),$(eval $(level)_NETLIST ?= $(EQ_LAYOUTS)/$(level)/final.v))
$(foreach level,$(EQ_LEVELS),$(eval $(level)_STAGES ?= $(EQ_LAYOUTS)/$(level)/synth/stages))
ers_link_rx_EQ_BOXES :=
ers_bank_EQ_BOXES :=
ers_slice_EQ_BOXES := ers_link_rx ers_bank

# the memories of each level, besides those that the Makefile gives
ers_bank_EQ_MEMORIES := fakeram_256x128 fakeram_256x64
ers_slice_EQ_MEMORIES := fakeram_256x64
eq_macro_libs = $($(1)_MACRO_LIBS) $(filter-out $($(1)_MACRO_LIBS),\
  $(foreach memory,$($(1)_EQ_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib))

# scan shift is held off, and the scan outputs, which the RTL ties or passes through, are left out
EQ_HELD := scan_en=0
EQ_REMOVED := scan_out

# $(1) level, $(2) report folder, $(3) work folder, $(4) faults
eq_command = EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) tools/eqcheck.sh --level $(1) \
  --netlist $($(1)_NETLIST) --stages $($(1)_STAGES) \
  --report $(2)/$(1)/equivalence.rpt --work $(3) \
  $(foreach box,$($(1)_EQ_BOXES),--box $(box)) $(foreach lib,$(LIBS) $(call eq_macro_libs,$(1)),--lib $(lib)) \
  $(foreach pair,$(EQ_HELD),--hold $(pair)) $(foreach port,$(EQ_REMOVED),--remove-output $(port)) \
  $(foreach fault,$(4),--fault '$(fault)') -- $(RTL)

.PHONY: $(addprefix equivalence-,$(EQ_LEVELS)) equivalence-selftest equivalence-selftest-ers_bank
$(addprefix equivalence-,$(EQ_LEVELS)): equivalence-%:
	@echo "equivalence of $* ($($*_NETLIST))"
	@$(call eq_command,$*,$(EQ_CHECKS),$(EQ_WORK)/$*$(if $(EQ_FAULT),-fault),$(EQ_FAULT))

# $(1) level, $(2) register whose AND gate becomes an OR, $(3) name of the target
define eq_selftest
	@echo "equivalence of $(1) with a fault ($($(1)_NETLIST))"
	@status=0; $(call eq_command,$(1),$(EQ_CHECKS)/selftest,$(EQ_WORK)/selftest-$(1),@$(2)) \
	  > /dev/null || status=$$?; \
	cat $(EQ_CHECKS)/selftest/$(1)/equivalence.rpt; \
	if [ $$status -eq 1 ]; then echo "$(3) passed: the fault was found"; \
	else echo "$(3) FAILED: exit $$status, not 1"; exit 1; fi
endef

# each passes only if the check finds the OR put in place of the AND before a register: the beat number of the
# receiver's framer, and the bank's store access
equivalence-selftest:
	$(call eq_selftest,ers_link_rx,u_framer.out_beat[0],equivalence selftest)

EQ_BANK_FAULT ?= u_rob.access_store
equivalence-selftest-ers_bank:
	$(call eq_selftest,ers_bank,$(EQ_BANK_FAULT),equivalence selftest of ers_bank)
