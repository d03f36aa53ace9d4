# merged GDS of a level, with its partitions' own GDS and its memories as empty cells
PYTHON_EXE ?= python3
GDS_LEVELS ?= $(LEVELS)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A static pattern rule, since make applies an implicit rule only once in a chain and would not
# make a partition's GDS for its top. The partitions come from the level's name, hence the second expansion.
.SECONDEXPANSION:
$(foreach level,$(GDS_LEVELS),$(B)/$(level)/final.gds): $(B)/%/final.gds: $(B)/%/final.def flow/gds.py \
  $$(foreach block,$$($$*_BLOCKS),$(B)/$$(block)/final.gds $(B)/$$(block)/abstract/$$(block).lef)
	@echo "GDS of $*"
	@$(PYTHON_EXE) flow/gds.py --def $< --out $@ --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  $(foreach macro,$($*_MACROS),--lef $(MACRO_LEF_DIR)/$(macro).lef --blackbox $(macro)) \
	  $(foreach block,$($*_BLOCKS),--lef $(B)/$(block)/abstract/$(block).lef --gds $(B)/$(block)/final.gds) \
	  > $(B)/$*/gds.log 2>&1 || (grep -v '^Warning' $(B)/$*/gds.log | tail -20; exit 1)
	@tail -1 $(B)/$*/gds.log
