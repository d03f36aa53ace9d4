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
all: final-ers_link_rx final-ers_slice

# the landing checks
ci:
	THREADS=$(THREADS) scripts/ci.sh

ers_link_rx_MACROS :=
ers_link_rx_BLOCKS :=
ers_slice_MACROS := fakeram_256x128 fakeram_256x64
ers_slice_BLOCKS := ers_link_rx

stage_env = FLOW_DIR=flow FLOW_ROOT=$(B) FLOW_LEVEL=$(1) FLOW_BUILD=$(B)/$(1) FLOW_SDC=$(call flow_sdc_of,$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR)

# one level: synthesis, then one checkpoint a stage
define level
$(1)_SDC := $(call sdc_of,$(1))
$(1)_BLOCK_KEYS := $(foreach block,$($(1)_BLOCKS),$(B)/$(block)/abstract.key)
$(1)_BLOCK_LIBS := $(foreach block,$($(1)_BLOCKS),$(B)/$(block)/abstract/$(block)_SS.lib)
$(1)_MACRO_LIBS := $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(B)/$(1)/synth.key: $$($(1)_BLOCK_KEYS) FORCE
	@flow/stamp.sh $$@ $$(RTL) $$(CONSTRAINTS) tools/synth.tcl tools/flow.mk $$($(1)_BLOCK_KEYS)

$(B)/$(1)/synth/$(1).v: $(B)/$(1)/synth.key
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	@printf '%s\n' $$(RTL) > $(B)/$(1)/synth/files.txt
	@SYNTH_TOP=$(1) SYNTH_OUT=$(B)/$(1)/synth SYNTH_FILE_LIST=$(B)/$(1)/synth/files.txt \
	  SYNTH_LIBS="$$(LIBS) $$($(1)_BLOCK_LIBS) $$($(1)_MACRO_LIBS)" SYNTH_BLACKBOX="$$($(1)_BLOCKS)" \
	  SYNTH_SDC=$$($(1)_SDC) SYNTH_DONT_USE="$$(SYNTH_DONT_USE_$(1))" SYNTH_EFFORT=medium SYNTH_KEEP_UNITS=0 THREADS=$$(THREADS) \
	  $$(synth_cmd) > $(B)/$(1)/synth/synth.log 2>&1 || (tail -20 $(B)/$(1)/synth/synth.log; exit 1)
	@grep -h 'FLOW-040' $(B)/$(1)/synth/synth.log || true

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

$(foreach lv,ers_link_rx ers_slice,$(eval $(call level,$(lv))))
$(foreach lv,ers_link_rx ers_slice,$(eval $(call stage,$(lv),floorplan,$(B)/$(lv)/synth/$(lv).v,$(B)/$(lv)/synth.key)))
$(foreach lv,ers_link_rx ers_slice,\
  $(foreach pair,macros:floorplan pins:macros pdn:pins scan_swap:pdn place:scan_swap cts:place grt:cts route:grt eco:route final:eco,\
    $(eval $(call stage,$(lv),$(word 1,$(subst :, ,$(pair))),$(B)/$(lv)/$(word 2,$(subst :, ,$(pair))).odb,$(B)/$(lv)/$(word 2,$(subst :, ,$(pair))).key))))

# abstract of the partition: each corner's view in a session of its own, from constraints without
# driving cells; a view whose session fails is removed, so the next run makes it again
LINK_VIEWS := $(foreach corner,$(CORNERS),$(B)/ers_link_rx/abstract/ers_link_rx_$(corner).lib)

$(B)/ers_link_rx/abstract.key: $(B)/ers_link_rx/final.key FORCE
	@flow/stamp.sh $@ flow/abstract.tcl flow/setup.tcl $(B)/ers_link_rx/final.key

$(B)/ers_link_rx/abstract/ers_link_rx_%.lib: $(B)/ers_link_rx/abstract.key $(B)/ers_link_rx/final.odb
	@mkdir -p $(@D)
	@echo "abstract of ers_link_rx at $*"
	@$(call stage_env,ers_link_rx) SDC_VIEWS=1 FLOW_CORNER=$* FLOW_IN=$(B)/ers_link_rx/final.odb \
	  FLOW_SPEF=$(B)/ers_link_rx/final.spef FLOW_OUT=$(@D) \
	  $(pnr_cmd) flow/abstract.tcl > $(@D)/abstract_$*.log 2>&1 || (rm -f $@; tail -30 $(@D)/abstract_$*.log; exit 1)

# the slow session writes the LEF
$(B)/ers_link_rx/abstract/ers_link_rx.lef: $(B)/ers_link_rx/abstract/ers_link_rx_SS.lib

abstract-ers_link_rx: $(LINK_VIEWS) $(B)/ers_link_rx/abstract/ers_link_rx.lef
.PHONY: abstract-ers_link_rx

# the top reads the partition's views
$(B)/ers_slice/synth/ers_slice.v: $(LINK_VIEWS) $(B)/ers_link_rx/abstract/ers_link_rx.lef

# hand-off views of each level: GDS, LEF, Liberty at each corner, netlist, SPEF and the constraints; the top's
# LEF and Liberty are written from the routed database, each corner in a session of its own
HANDOFF := build/handoff
$(B)/ers_slice/views/ers_slice_%.lib: $(B)/ers_slice/final.odb flow/views.tcl
	@mkdir -p $(@D)
	@echo "views of ers_slice at $*"
	@$(call stage_env,ers_slice) FLOW_CORNER=$* FLOW_IN=$(B)/ers_slice/final.odb FLOW_SPEF=$(B)/ers_slice/final.spef \
	  FLOW_OUT=$(@D) $(pnr_cmd) flow/views.tcl > $(@D)/views_$*.log 2>&1 || (rm -f $@; tail -30 $(@D)/views_$*.log; exit 1)
$(B)/ers_slice/views/ers_slice.lef: $(B)/ers_slice/views/ers_slice_SS.lib

view_dir_ers_link_rx := abstract
view_dir_ers_slice := views
handoff: $(foreach lv,ers_link_rx ers_slice,$(B)/$(lv)/final.gds $(B)/$(lv)/$(view_dir_$(lv))/$(lv).lef \
    $(foreach corner,$(CORNERS),$(B)/$(lv)/$(view_dir_$(lv))/$(lv)_$(corner).lib))
	@for lv in ers_link_rx ers_slice; do \
	  dir=$(HANDOFF)/$$lv; views=$(B)/$$lv/$$(case $$lv in ers_slice) echo views;; *) echo abstract;; esac); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp $(B)/$$lv/final.gds $$dir/$$lv.gds; cp $(B)/$$lv/final.v $$dir/$$lv.v; cp $(B)/$$lv/final.spef $$dir/$$lv.spef; \
	  cp $$views/$$lv.lef $$views/$${lv}_*.lib $$dir/; \
	  cp constraints/$${lv}.sdc constraints/$${lv}_func.sdc constraints/$${lv}_shift.sdc constraints/crossings.sdc $$dir/; \
	  echo "hand-off of $$lv: $$(ls $$dir | tr '\n' ' ')"; \
	done
.PHONY: handoff

# the pin order of the slice and of its receivers in it, from the routed DEFs, and both routed levels held to it
pin-order: $(LAYOUTS)/ers_slice/final.def $(LAYOUTS)/ers_link_rx/final.def
	@flow/pin_order.py --def $(LAYOUTS)/ers_slice/final.def --partition-def $(LAYOUTS)/ers_link_rx/final.def \
	  --csv doc/pin_order.csv --rst doc/pin_order.rst
	@mkdir -p $(CHECK_DIR)
	@status=0; for level in ers_link_rx ers_slice; do \
	  flow/check_floorplan.py --only pins --level $$level --def $(LAYOUTS)/$$level/final.def --settings flow/$$level.cfg \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(CHECK_DIR)/pin_order_$$level.rpt || status=1; \
	  echo "$$level:"; cat $(CHECK_DIR)/pin_order_$$level.rpt; \
	done; exit $$status
.PHONY: pin-order

model:
	$(MAKE) -C model/murphi

FORCE:

# pictures of the routed levels
OPENROAD ?= openroad
image-%: $(B)/%/final.odb
	@mkdir -p doc/images
	@FLOW_DIR=flow FLOW_ROOT=$(B) FLOW_LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) FLOW_IN=$(B)/$*/final.def \
	  FLOW_OUT=doc/images/$*_routed.png IMAGE_WIDTH=$(if $(filter ers_slice,$*),900,400) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(B)/$*/image.log 2>&1 || (tail -20 $(B)/$*/image.log; exit 1)

# the placed level against the floorplan and scan targets
check-floorplan-%: $(B)/%/place.odb
	flow/check_floorplan.py --level $* --def $(B)/$*/place.def --settings flow/$*.cfg \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$($*_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach block,$($*_BLOCKS),--lef $(B)/$(block)/abstract/$(block).lef)

# GDS, and the project's own checks of the routed levels
include tb/checks.mk
include scripts/sta/checks.mk
include tools/equivalence.mk
include flow/gds.mk
$(foreach lv,ers_link_rx ers_slice,$(eval $(B)/$(lv)/final.def $(B)/$(lv)/final.v $(B)/$(lv)/final.spef: $(B)/$(lv)/final.odb ;))
$(foreach lv,ers_link_rx ers_slice,$(eval gds-$(lv): $(B)/$(lv)/final.gds))
.PHONY: gds-ers_link_rx gds-ers_slice

# power sources of the top at its bumps, from the routed DEF
bumps: $(B)/ers_slice/final.def
	flow/bumps.py --def $< --layer M9 --pitch 40 --pad 16 --out signoff/ers_slice.power.toml
.PHONY: bumps

# the whole sign-off: layouts of both levels, the sign-off command and the project's own checks
signoff:
	THREADS=$(THREADS) scripts/signoff.sh
.PHONY: signoff
