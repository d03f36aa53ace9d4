THREADS ?= 8
B := build/flow
# routed layouts that the hand-off, the pin order and the timing checks read: the flow's own, or a copy
LAYOUTS ?= $(B)
CHECK_DIR ?= build/checks
include tools/flow.mk

RTL := rtl/ers_pkg.sv $(sort $(filter-out rtl/ers_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(wildcard rtl/lib/*.sv))
sdc_of = constraints/$(1)_func.sdc
flow_sdc_of = constraints/$(1)_flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

STAGES := floorplan macros pins pdn scan_swap place cts grt route eco final
# stages that time the slow and the fast corner together, so that hold is repaired at both
TWO_CORNER_STAGES := cts grt route eco final
CORNERS := SS TT FF
LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: all ci model FORCE
# hardened blocks first, each built whole before the top that places it
HARD_BLOCKS := ers_link_rx ers_bank
TOP := ers_slice
LEVELS := $(HARD_BLOCKS) $(TOP)
all: $(addprefix final-,$(LEVELS))

# the landing checks
ci:
	THREADS=$(THREADS) scripts/ci.sh

ers_link_rx_MACROS :=
ers_link_rx_BLOCKS :=
ers_bank_MACROS := fakeram_256x128 fakeram_256x64
ers_bank_BLOCKS :=
ers_slice_MACROS := fakeram_256x64
ers_slice_BLOCKS := ers_link_rx ers_bank

# run-time copies of the memories' LEFs, whose M4 obstruction leaves the pins room for a via when the
# memory is turned on its side
MACRO_LEF_DIR := $(B)/lef
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64,$(MACRO_LEF_DIR)/$(macro).lef)
$(MACRO_LEF_DIR)/%.lef: $(PLATFORM_DIR)/lef/%.lef flow/macro_lef.py
	@mkdir -p $(@D)
	@flow/macro_lef.py $< $@

stage_env = FLOW_DIR=flow FLOW_ROOT=$(B) FLOW_LEVEL=$(1) FLOW_BUILD=$(B)/$(1) FLOW_SDC=$(call flow_sdc_of,$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEF_DIR=$(MACRO_LEF_DIR)

# one level: synthesis, then one checkpoint a stage
define level
$(1)_SDC := $(call sdc_of,$(1))
$(1)_BLOCK_KEYS := $(foreach block,$($(1)_BLOCKS),$(B)/$(block)/abstract.key)
$(1)_BLOCK_LIBS := $(foreach block,$($(1)_BLOCKS),$(B)/$(block)/abstract/$(block)_SS.lib)
$(1)_MACRO_LIBS := $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(B)/$(1)/synth.key: $$($(1)_BLOCK_KEYS) $(MACRO_LEFS) FORCE
	@flow/stamp.sh $$@ $$(RTL) $$(CONSTRAINTS) tools/synth.tcl tools/flow.mk $$($(1)_BLOCK_KEYS) $(MACRO_LEFS)

$(B)/$(1)/synth/$(1).v: $(B)/$(1)/synth.key
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	@printf '%s\n' $$(RTL) > $(B)/$(1)/synth/files.txt
	@SYNTH_TOP=$(1) SYNTH_OUT=$(B)/$(1)/synth SYNTH_FILE_LIST=$(B)/$(1)/synth/files.txt \
	  SYNTH_LIBS="$$(LIBS) $$($(1)_BLOCK_LIBS) $$($(1)_MACRO_LIBS)" SYNTH_BLACKBOX="$$($(1)_BLOCKS)" \
	  SYNTH_SDC=$$($(1)_SDC) SYNTH_DONT_USE="$$(SYNTH_DONT_USE_$(1))" SYNTH_EFFORT=medium SYNTH_KEEP_UNITS=0 THREADS=$$(THREADS) \
	  $$(synth_cmd) > $(B)/$(1)/synth/synth.log 2>&1 || (tail -20 $(B)/$(1)/synth/synth.log; exit 1)
	@grep -h 'FLOW-040' $(B)/$(1)/synth/synth.log || true

# the stages below start again only when the netlist changes, not on every change of another level's RTL
$(B)/$(1)/netlist.key: $(B)/$(1)/synth/$(1).v FORCE
	@flow/stamp.sh $$@ $(B)/$(1)/synth/$(1).v

synth-$(1): $(B)/$(1)/synth/$(1).v

# cells by unit, from a second synthesis that keeps the hierarchy
units-$(1): $(B)/$(1)/synth/$(1).v
	@mkdir -p $(B)/$(1)/units
	@SYNTH_TOP=$(1) SYNTH_OUT=$(B)/$(1)/units SYNTH_FILE_LIST=$(B)/$(1)/synth/files.txt \
	  SYNTH_LIBS="$$(LIBS) $$($(1)_BLOCK_LIBS) $$($(1)_MACRO_LIBS)" SYNTH_BLACKBOX="$$($(1)_BLOCKS)" \
	  SYNTH_SDC=$$($(1)_SDC) SYNTH_DONT_USE="$$(SYNTH_DONT_USE_$(1))" SYNTH_EFFORT=medium SYNTH_KEEP_UNITS=1 THREADS=$$(THREADS) \
	  $$(synth_cmd) > $(B)/$(1)/units/synth.log 2>&1 || (tail -20 $(B)/$(1)/units/synth.log; exit 1)
	@flow/units.py $(B)/$(1)/units/cells_by_unit.txt $(1)
.PHONY: synth-$(1) units-$(1)
endef

# cells by unit of the slice, written into the specification's Size section and doc/size.rst
size: units-ers_slice synth-ers_link_rx synth-ers_bank
	flow/size.py --build $(B) --spec doc/specification.rst --summary doc/size.rst
.PHONY: size

# scripts that a stage sources besides its own
stage_sources_place := flow/scan_stitch.tcl flow/report.tcl

# $(1) level, $(2) stage, $(3) previous checkpoint, $(4) previous key
define stage
$(B)/$(1)/$(2).key: $(4) FORCE
	@flow/stamp.sh $$@ flow/$(2).tcl $$(stage_sources_$(2)) $$(wildcard tools/hooks/*.tcl) flow/setup.tcl flow/$(1).cfg $$(CONSTRAINTS) $(4) $$($(1)_BLOCK_KEYS)

$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).key $(3)
	@echo "$(2) of $(1)"
	@$(call stage_env,$(1)) FLOW_IN=$(3) FLOW_OUT=$$@ $$(if $$(filter $(2),$$(TWO_CORNER_STAGES)),FLOW_CORNERS="SS FF") \
	  $$(pnr_cmd) flow/$(2).tcl > $(B)/$(1)/$(2).log 2>&1 || (tail -30 $(B)/$(1)/$(2).log; exit 1)

$(2)-$(1): $(B)/$(1)/$(2).odb
.PHONY: $(2)-$(1)
endef

$(foreach lv,$(LEVELS),$(eval $(call level,$(lv))))
$(foreach lv,$(LEVELS),$(eval $(call stage,$(lv),floorplan,$(B)/$(lv)/synth/$(lv).v,$(B)/$(lv)/netlist.key)))
$(foreach lv,$(LEVELS),\
  $(foreach pair,macros:floorplan pins:macros pdn:pins scan_swap:pdn place:scan_swap cts:place grt:cts route:grt eco:route final:eco,\
    $(eval $(call stage,$(lv),$(word 1,$(subst :, ,$(pair))),$(B)/$(lv)/$(word 2,$(subst :, ,$(pair))).odb,$(B)/$(lv)/$(word 2,$(subst :, ,$(pair))).key))))

# abstract of a hardened block: each corner's view in a session of its own, from constraints without
# driving cells; a view whose session fails is removed, so the next run makes it again
define abstract
$(1)_VIEWS := $(foreach corner,$(CORNERS),$(B)/$(1)/abstract/$(1)_$(corner).lib)

$(B)/$(1)/abstract.key: $(B)/$(1)/final.key FORCE
	@flow/stamp.sh $$@ flow/abstract.tcl flow/setup.tcl $(B)/$(1)/final.key

$(B)/$(1)/abstract/$(1)_%.lib: $(B)/$(1)/abstract.key $(B)/$(1)/final.odb
	@mkdir -p $$(@D)
	@echo "abstract of $(1) at $$*"
	@$(call stage_env,$(1)) SDC_VIEWS=1 FLOW_CORNER=$$* FLOW_IN=$(B)/$(1)/final.odb \
	  FLOW_SPEF=$(B)/$(1)/final.spef FLOW_OUT=$$(@D) \
	  $$(pnr_cmd) flow/abstract.tcl > $$(@D)/abstract_$$*.log 2>&1 || (rm -f $$@; tail -30 $$(@D)/abstract_$$*.log; exit 1)

# the slow session writes the LEF
$(B)/$(1)/abstract/$(1).lef: $(B)/$(1)/abstract/$(1)_SS.lib

abstract-$(1): $$($(1)_VIEWS) $(B)/$(1)/abstract/$(1).lef
.PHONY: abstract-$(1)
endef
$(foreach block,$(HARD_BLOCKS),$(eval $(call abstract,$(block))))

# the top reads the blocks' views
$(B)/$(TOP)/synth/$(TOP).v: $(foreach block,$(HARD_BLOCKS),$($(block)_VIEWS) $(B)/$(block)/abstract/$(block).lef)

# hand-off of every level from the routed layouts in LAYOUTS: GDS, netlist and parasitics as built; each corner's
# Liberty, and at SS the LEF, in a session of its own from constraints without driving cells, as the partition's
# abstract is written; each mode's constraints as the timer reads them on the layout; the pin order and the lane table
HANDOFF := build/handoff
MODES := func shift
handoff_env = FLOW_DIR=flow FLOW_ROOT=$(LAYOUTS) FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  MACRO_LEF_DIR=$(LAYOUTS)/lef \
  FLOW_IN=$(LAYOUTS)/$(1)/final.odb

define handoff_level
$(1)_VIEW_INPUTS := $(LAYOUTS)/$(1)/final.odb flow/setup.tcl flow/$(1).cfg $(CONSTRAINTS) \
  $(foreach block,$($(1)_BLOCKS),$(LAYOUTS)/$(block)/abstract/$(block).lef \
    $(foreach corner,$(CORNERS),$(LAYOUTS)/$(block)/abstract/$(block)_$(corner).lib))

# the kit has one extraction rule set, so the flow's extraction serves every corner
$(HANDOFF)/$(1)/$(1)_%.spef: $(LAYOUTS)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $$($(1)_VIEW_INPUTS) $(HANDOFF)/$(1)/$(1)_%.spef flow/abstract.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@echo "views of $(1) at $$*"
	@$(call handoff_env,$(1)) SDC_VIEWS=1 FLOW_SDC=$(call flow_sdc_of,$(1)) FLOW_CORNER=$$* \
	  FLOW_SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef FLOW_OUT=$$(@D) $$(pnr_cmd) flow/abstract.tcl > $(HANDOFF)/logs/$(1)_$$*.log 2>&1 \
	  || (rm -f $$@; tail -30 $(HANDOFF)/logs/$(1)_$$*.log; exit 1)
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_SS.lib ;

$(HANDOFF)/$(1)/$(1)_%.sdc: $$($(1)_VIEW_INPUTS) $(HANDOFF)/$(1)/$(1)_SS.spef flow/sdc.tcl
	@mkdir -p $(HANDOFF)/logs
	@echo "constraints of $(1) in $$*"
	@$(call handoff_env,$(1)) FLOW_SDC=constraints/$(1)_$$*.sdc FLOW_CORNER=SS FLOW_SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef \
	  FLOW_OUT=$$@ $$(pnr_cmd) flow/sdc.tcl > $(HANDOFF)/logs/$(1)_$$*_sdc.log 2>&1 \
	  || (rm -f $$@; tail -30 $(HANDOFF)/logs/$(1)_$$*_sdc.log; exit 1)

$(HANDOFF)/$(1)/$(1).gds: $(LAYOUTS)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(LAYOUTS)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(MODES),_$(mode).sdc))
endef
$(foreach lv,$(LEVELS),$(eval $(call handoff_level,$(lv))))

handoff: $(HANDOFF_FILES)
	$(MAKE) --no-print-directory pin-order lane-table
	@cp doc/pin_order.csv $(CHECK_DIR)/lane_skew.tsv $(CHECK_DIR)/lane_skew.rpt $(HANDOFF)/
	@python3 flow/handoff.py --folder $(HANDOFF) --layouts $(LAYOUTS)
.PHONY: handoff

# the pin order of the slice and of its receivers in it, from the routed DEFs, and both routed levels held to it
# the blocks' LEFs give the widths that the pin rules of their parent read
pin-order: $(foreach lv,$(LEVELS),$(LAYOUTS)/$(lv)/final.def) $(foreach block,$(HARD_BLOCKS),$(LAYOUTS)/$(block)/abstract/$(block).lef)
	@flow/pin_order.py --def $(LAYOUTS)/ers_slice/final.def --partition-def $(LAYOUTS)/ers_link_rx/final.def \
	  --csv doc/pin_order.csv --rst doc/pin_order.rst
	@mkdir -p $(CHECK_DIR)
	@status=0; $(foreach lv,$(LEVELS),\
	  flow/check_floorplan.py --only pins --level $(lv) --def $(LAYOUTS)/$(lv)/final.def --settings flow/$(lv).cfg \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach block,$($(lv)_BLOCKS),--lef $(LAYOUTS)/$(block)/abstract/$(block).lef) \
	    > $(CHECK_DIR)/pin_order_$(lv).rpt || status=1; \
	  echo "$(lv):"; cat $(CHECK_DIR)/pin_order_$(lv).rpt;) \
	exit $$status
.PHONY: pin-order

model:
	$(MAKE) -C model/murphi

FORCE:

# pictures of the routed levels
OPENROAD ?= openroad
image-%: $(B)/%/final.odb
	@mkdir -p doc/images
	@FLOW_DIR=flow FLOW_ROOT=$(B) FLOW_LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEF_DIR=$(MACRO_LEF_DIR) FLOW_IN=$(B)/$*/final.def \
	  FLOW_OUT=doc/images/$*_routed.png IMAGE_WIDTH=$(if $(filter $(TOP),$*),900,400) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(B)/$*/image.log 2>&1 || (tail -20 $(B)/$*/image.log; exit 1)

# trial of the core clock at SS over every level: the top at its clock tree stage with its wires estimated as
# that stage does, the blocks as routed and extracted
TRIAL_DIR := $(B)/$(TOP)/clock_trial
clock-trial: $(B)/$(TOP)/cts.odb $(foreach block,$(HARD_BLOCKS),$(B)/$(block)/final.spef)
	@mkdir -p $(TRIAL_DIR)
	@$(call stage_env,$(TOP)) FLOW_IN=$(B)/$(TOP)/cts.odb FLOW_OUT=$(TRIAL_DIR)/$(TOP).spef \
	  $(pnr_cmd) flow/clock_trial_estimate.tcl > $(TRIAL_DIR)/estimate.log 2>&1 || (tail -20 $(TRIAL_DIR)/estimate.log; exit 1)
	@PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_CORNER=SS TRIAL_TOP=$(TOP) TRIAL_SDC=$(call sdc_of,$(TOP)) \
	  TRIAL_NETLISTS="$(B)/$(TOP)/cts.v $(foreach block,$(HARD_BLOCKS),$(B)/$(block)/final.v)" \
	  TRIAL_SPEFS=". $(TRIAL_DIR)/$(TOP).spef $(foreach link,0 1 2 3,u_link$(link) $(B)/ers_link_rx/final.spef) \
	    $(foreach bank,0 1 2 3 4 5 6 7,g_bank[$(bank)].u_bank $(B)/ers_bank/final.spef)" \
	  TRIAL_OUT=$(TRIAL_DIR)/sinks.tsv sta -no_init -exit flow/clock_trial.tcl > $(TRIAL_DIR)/sta.log 2>&1 \
	  || (tail -20 $(TRIAL_DIR)/sta.log; exit 1)
	@cat $(TRIAL_DIR)/sinks.rpt
.PHONY: clock-trial

# the placed level against the floorplan and scan targets
check-floorplan-%: $(B)/%/place.odb
	flow/check_floorplan.py --level $* --def $(B)/$*/place.def --settings flow/$*.cfg \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$($*_MACROS),--lef $(MACRO_LEF_DIR)/$(macro).lef) \
	  $(foreach block,$($*_BLOCKS),--lef $(B)/$(block)/abstract/$(block).lef --lib $(B)/$(block)/abstract/$(block)_SS.lib)

# GDS, and the project's own checks of the routed levels
include tb/checks.mk
include scripts/sta/checks.mk
include tools/equivalence.mk
include flow/gds.mk
$(foreach lv,$(LEVELS),$(eval $(B)/$(lv)/final.def $(B)/$(lv)/final.v $(B)/$(lv)/final.spef: $(B)/$(lv)/final.odb ;))
$(foreach lv,$(LEVELS),$(eval gds-$(lv): $(B)/$(lv)/final.gds))
.PHONY: $(addprefix gds-,$(LEVELS))

# power sources of the top at its bumps, from the routed DEF
bumps: $(B)/ers_slice/final.def
	flow/bumps.py --def $< --layer M9 --pitch 40 --pad 16 --out signoff/ers_slice.power.toml
.PHONY: bumps

# the whole sign-off: layouts of both levels, the sign-off command and the project's own checks
signoff:
	THREADS=$(THREADS) scripts/signoff.sh
.PHONY: signoff
