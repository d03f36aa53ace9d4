# scan shift and reset simulations of each level

include tools/sim.mk

CHECK_STAGE ?= final
CHECK_BLOCKS ?= ers_link_rx ers_bank
CHECK_LEVELS := $(CHECK_BLOCKS) ers_slice
CHECKS_DIR := build/checks
SIM_LAYOUTS ?= $(or $(LAYOUTS),build/flow)
CELL_MODELS := build/sim/cells/asap7_cells.v
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MEMORY_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
RECEIVER := $(SIM_LAYOUTS)/ers_link_rx
BANK := $(SIM_LAYOUTS)/ers_bank

.PHONY: sim-checks $(addprefix scan-shift-,$(CHECK_LEVELS)) $(addprefix xprop-,$(CHECK_LEVELS))
.PHONY: scan-shift-selftest scan-shift-selftest-ers_slice xprop-selftest xprop-selftest-ers_bank xprop-diagnosis-ers_slice

sim-checks: $(addprefix scan-shift-,$(CHECK_LEVELS)) $(addprefix xprop-,$(CHECK_LEVELS))

$(CELL_MODELS): scripts/sim_cells.py
	@python3 scripts/sim_cells.py $(CELL_MODEL_DIR) $@

# the blocks' routed netlists and chain tables, copied beside the top's; a block is built whole before the top
# places it, so its routed netlist serves at every stage of the top
block_copy = $(foreach block,$(CHECK_BLOCKS),cp $(SIM_LAYOUTS)/$(block)/final.v $$dir/$(block).v; \
  cp $(SIM_LAYOUTS)/$(block)/scan_chains.tsv $$dir/$(block)_scan_chains.tsv;)
block_netlists = $(foreach block,$(CHECK_BLOCKS),$$dir/$(block).v)

# scan shift
scan_clocks_ers_link_rx := core_clk rx_clk
scan_held_ers_link_rx := core_rst_n=1 rx_rst_n=1 scan_en=1 test_mode=1
scan_sources_ers_link_rx :=

scan_clocks_ers_bank := core_clk
scan_held_ers_bank := rst=0 scan_en=1 test_mode=1
scan_sources_ers_bank := $(MEMORY_MODELS)

# the receivers' chains are the top's chains 9 to 20 whole (chain 9+3p+j is chain j of u_linkp); the banks'
# chains are entered from the top's own chains wherever the netlist stitches them
scan_clocks_ers_slice := core_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
scan_held_ers_slice := core_rst_n=1 ring_rst_n=1 rx_rst_n0=1 rx_rst_n1=1 rx_rst_n2=1 rx_rst_n3=1 scan_en=1 test_mode=1
scan_sources_ers_slice := $(MEMORY_MODELS) $(block_netlists)
scan_copy_ers_slice := $(block_copy)
scan_blocks_ers_slice := $(foreach link,0 1 2 3,\
  --partition u_link$(link):$$dir/ers_link_rx_scan_chains.tsv:$(shell echo $$((9 + 3 * $(link)))):rx_clk=rx_clk$(link)) \
  $(if $(filter ers_bank,$(CHECK_BLOCKS)),--block ers_bank:$$dir/ers_bank_scan_chains.tsv)

# $(1) level, $(2) folder, $(3) netlist, $(4) its name in the report
scan_bench = python3 scripts/scan_shift.py bench --top $(1) --netlist $(3) --label $(4) \
  --chains $(2)/scan_chains.tsv --chains-label $(SIM_LAYOUTS)/$(1)/scan_chains.tsv $(scan_blocks_$(1)) \
  $(addprefix --clock ,$(scan_clocks_$(1))) $(addprefix --hold ,$(scan_held_$(1))) --out $(2) > $(2)/bench.log 2>&1 && \
  { $(call sim_run,scan_shift_tb,$(CELL_MODELS) $(scan_sources_$(1)) $(3) $(2)/scan_shift_tb.sv,\
  $(sim_netlist_options),$(2)/sim.log,$(2)/sim.status); }; \
  python3 scripts/scan_shift.py report --plan $(2)/plan.json --log $(2)/sim.log --status $(2)/sim.status \
  --bench-log $(2)/bench.log --report

# inputs are copied first, so that a layout written meanwhile cannot mix two versions
$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/$*/scan; rm -rf $$dir; mkdir -p $$dir; \
	cp $(SIM_LAYOUTS)/$*/$(CHECK_STAGE).v $$dir/netlist.v; cp $(SIM_LAYOUTS)/$*/scan_chains.tsv $$dir/scan_chains.tsv; \
	$(scan_copy_$*) \
	$(call scan_bench,$*,$$dir,$$dir/netlist.v,$(SIM_LAYOUTS)/$*/$(CHECK_STAGE).v) $(CHECKS_DIR)/$*/scan_shift.rpt

# a copy of the receiver's netlist with chain 2 cut and two flops of chain 0 exchanged must fail on both chains
scan-shift-selftest: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/selftest/scan; rm -rf $$dir; mkdir -p $$dir; \
	cp $(RECEIVER)/$(CHECK_STAGE).v $$dir/intact.v; cp $(RECEIVER)/scan_chains.tsv $$dir/scan_chains.tsv; \
	python3 scripts/scan_shift.py damage --top ers_link_rx --netlist $$dir/intact.v --chains $$dir/scan_chains.tsv \
	  --cut 2:60 --swap 0:100:900 --out $$dir/netlist.v > $$dir/damage.log 2>&1 || { cat $$dir/damage.log; exit 1; }; \
	cat $$dir/damage.log; \
	$(call scan_bench,ers_link_rx,$$dir,$$dir/netlist.v,"damaged copy of $(RECEIVER)/$(CHECK_STAGE).v") \
	  $(CHECKS_DIR)/selftest/scan_shift.rpt; \
	grep -q '^    0 .* FAIL$$' $(CHECKS_DIR)/selftest/scan_shift.rpt && grep -q '^    1 .* pass$$' $(CHECKS_DIR)/selftest/scan_shift.rpt && \
	grep -q '^    2 .* FAIL$$' $(CHECKS_DIR)/selftest/scan_shift.rpt && grep -q '^SCAN SHIFT FAIL$$' $(CHECKS_DIR)/selftest/scan_shift.rpt && \
	echo "scan shift self-test: the damaged chains 0 and 2 fail, chain 1 passes"

# a copy of the top's netlist in which two chains of a bank take each other's scan input must fail on both
# top chains that hold them
scan-shift-selftest-ers_slice: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/selftest/scan_top; rm -rf $$dir; mkdir -p $$dir; \
	cp $(SIM_LAYOUTS)/ers_slice/$(CHECK_STAGE).v $$dir/intact.v; cp $(SIM_LAYOUTS)/ers_slice/scan_chains.tsv $$dir/scan_chains.tsv; \
	$(block_copy) \
	python3 scripts/scan_shift.py damage --top ers_slice --netlist $$dir/intact.v --chains $$dir/scan_chains.tsv \
	  --cross-block ers_bank --out $$dir/netlist.v > $$dir/damage.log 2>&1 || { cat $$dir/damage.log; exit 1; }; \
	cat $$dir/damage.log; \
	$(call scan_bench,ers_slice,$$dir,$$dir/netlist.v,"damaged copy of $(SIM_LAYOUTS)/ers_slice/$(CHECK_STAGE).v") \
	  $(CHECKS_DIR)/selftest/scan_shift_top.rpt; \
	report=$(CHECKS_DIR)/selftest/scan_shift_top.rpt; \
	set -- $$(sed -n 's/^cross: .* top chains \([0-9]*\) and \([0-9]*\)$$/\1 \2/p' $$dir/damage.log); \
	[ $$# -eq 2 ] && grep -q '^SCAN SHIFT FAIL$$' $$report && \
	{ grep -q "^ *$$1 .* FAIL$$" $$report || grep -q "^chain $$1: " $$report; } && \
	{ grep -q "^ *$$2 .* FAIL$$" $$report || grep -q "^chain $$2: " $$report; } && \
	echo "scan shift self-test of the top: top chains $$1 and $$2 fail with the bank's chains crossed"

# four-state reset
xprop_signals_ers_link_rx := beat_valid,link_reset,frame_error,crc_error,beat_data
xprop_rtl_ers_link_rx = $(shell python3 scripts/xprop.py files --design designs/ers_link_rx.json) tb/models/ICGx1_ASAP7_75t_L.sv
xprop_bench_ers_link_rx = tb/xprop/ers_xprop_probe.sv tb/xprop/ers_link_rx_xprop_tb.sv

# the bank's bench is written from its netlist's ports; every output is a control output but for the data
# outputs named with their valid
xprop_data_ers_bank := capture_payload=capture_valid capture_desc=capture_valid capture_tag=capture_valid \
  rsp_data=rescue_rsp_valid hold_desc=hold_valid desc_data=drain_valid
xprop_rtl_ers_bank = $(shell python3 scripts/xprop.py files --design designs/ers_bank.json) tb/models/ICGx1_ASAP7_75t_L.sv \
  $(MEMORY_MODELS)
xprop_sources_ers_bank := $(MEMORY_MODELS)
xprop_bench_ers_bank = tb/xprop/ers_xprop_probe.sv $$dir/ers_bank_xprop_tb.sv
xprop_prepare_ers_bank = python3 scripts/xprop.py bench --netlist $$dir/netlist.v --top ers_bank --clock core_clk \
  --reset rst=1 --reset-ns 40 --run-ns 1000 $(addprefix --data ,$(xprop_data_ers_bank)) \
  --out $$dir/ers_bank_xprop_tb.sv --signals $$dir/signals.txt > $$dir/bench.log 2>&1 || cat $$dir/bench.log;
xprop_signals_of_ers_bank = $$(cat $$dir/signals.txt 2>/dev/null)

xprop_signals_ers_slice := out_valid,cr_return[0],cr_return[1],cr_return[2],cr_return[3],ring_out_valid,out_conn,out_data,ring_out_data
xprop_rtl_ers_slice = $(shell python3 scripts/xprop.py files --design designs/ers_slice.json) tb/models/ICGx1_ASAP7_75t_L.sv $(MEMORY_MODELS)
xprop_sources_ers_slice := $(MEMORY_MODELS) $(block_netlists)
xprop_copy_ers_slice := $(block_copy)
xprop_bench_ers_slice = tb/xprop/ers_xprop_probe.sv tb/xprop/ers_slice_xprop_tb.sv

xprop_signals_of = $(if $(xprop_signals_of_$(1)),$(xprop_signals_of_$(1)),'$(xprop_signals_$(1))')

$(addprefix xprop-,$(CHECK_LEVELS)): xprop-%: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/$*/xprop; rm -rf $$dir; mkdir -p $$dir; \
	cp $(SIM_LAYOUTS)/$*/$(CHECK_STAGE).v $$dir/netlist.v; $(xprop_copy_$*) $(xprop_prepare_$*) \
	$(call sim_run,$*_xprop_tb,$(xprop_rtl_$*) $(xprop_bench_$*),$(sim_rtl_options),$$dir/rtl.log,$$dir/rtl.status); \
	$(call sim_run,$*_xprop_tb,$(CELL_MODELS) $(xprop_sources_$*) $$dir/netlist.v $(xprop_bench_$*),\
	  $(sim_netlist_options),$$dir/netlist.log,$$dir/netlist.status); \
	python3 scripts/xprop.py report --level $* --signals $(call xprop_signals_of,$*) \
	  --run RTL $$dir/rtl.log $$dir/rtl.status \
	  --run 'netlist $(SIM_LAYOUTS)/$*/$(CHECK_STAGE).v' $$dir/netlist.log $$dir/netlist.status \
	  --report $(CHECKS_DIR)/$*/xprop.rpt

# the top's netlist around the blocks' RTL, to tell the top's own unknowns from the blocks'
xprop-diagnosis-ers_slice: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/ers_slice/xprop_diagnosis; rm -rf $$dir; mkdir -p $$dir; \
	cp $(SIM_LAYOUTS)/ers_slice/$(CHECK_STAGE).v $$dir/netlist.v; \
	$(call sim_run,ers_slice_xprop_tb,$(CELL_MODELS) $(xprop_rtl_ers_slice) $$dir/netlist.v \
	  $(xprop_bench_ers_slice),$(sim_netlist_options),$$dir/netlist.log,$$dir/netlist.status); \
	python3 scripts/xprop.py report --level ers_slice --signals '$(xprop_signals_ers_slice)' \
	  --run 'top netlist $(SIM_LAYOUTS)/ers_slice/$(CHECK_STAGE).v with the blocks RTL' $$dir/netlist.log $$dir/netlist.status \
	  --report $(CHECKS_DIR)/ers_slice/xprop_diagnosis.rpt

# a copy of the RTL whose credit counters lose their reset must fail on cr_return
xprop-selftest: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/selftest/xprop; rm -rf $$dir; mkdir -p $$dir/rtl; \
	sed '/pending\[p\] <= 4.d0;/d' rtl/ers_credit.sv > $$dir/rtl/ers_credit.sv; \
	if cmp -s rtl/ers_credit.sv $$dir/rtl/ers_credit.sv; then echo "xprop self-test: the reset to remove was not found"; exit 1; fi; \
	diff rtl/ers_credit.sv $$dir/rtl/ers_credit.sv; \
	$(call sim_run,ers_slice_xprop_tb,$(subst rtl/ers_credit.sv,$$dir/rtl/ers_credit.sv,$(xprop_rtl_ers_slice)) \
	  $(xprop_bench_ers_slice),$(sim_rtl_options),$$dir/rtl.log,$$dir/rtl.status); \
	python3 scripts/xprop.py report --level ers_slice --signals '$(xprop_signals_ers_slice)' \
	  --run 'RTL with the reset of the credit counters removed' $$dir/rtl.log $$dir/rtl.status \
	  --report $(CHECKS_DIR)/selftest/xprop.rpt > /dev/null; \
	grep -q '^cr_return\[0\] .* FAIL$$' $(CHECKS_DIR)/selftest/xprop.rpt && grep -q '^XPROP FAIL$$' $(CHECKS_DIR)/selftest/xprop.rpt && \
	echo "xprop self-test: cr_return is unknown on the RTL without the credit counters' reset"

# a copy of the bank's netlist whose reset input reaches no cell must fail on its control outputs
xprop-selftest-ers_bank: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/selftest/xprop_bank; rm -rf $$dir; mkdir -p $$dir; \
	sed 's/(rst)/(rst_open)/' $(BANK)/$(CHECK_STAGE).v > $$dir/netlist.v; \
	if cmp -s $(BANK)/$(CHECK_STAGE).v $$dir/netlist.v; then echo "xprop self-test: the reset input was not found"; exit 1; fi; \
	cp $(BANK)/$(CHECK_STAGE).v $$dir/intact.v; \
	python3 scripts/xprop.py bench --netlist $$dir/intact.v --top ers_bank --clock core_clk --reset rst=1 \
	  $(addprefix --data ,$(xprop_data_ers_bank)) --out $$dir/ers_bank_xprop_tb.sv --signals $$dir/signals.txt > $$dir/bench.log; \
	$(call sim_run,ers_bank_xprop_tb,$(CELL_MODELS) $(xprop_sources_ers_bank) $$dir/netlist.v $(xprop_bench_ers_bank),\
	  $(sim_netlist_options),$$dir/netlist.log,$$dir/netlist.status); \
	python3 scripts/xprop.py report --level ers_bank --signals $$(cat $$dir/signals.txt) \
	  --run 'netlist with its reset input cut' $$dir/netlist.log $$dir/netlist.status \
	  --report $(CHECKS_DIR)/selftest/xprop_bank.rpt > /dev/null; \
	failed=$$(grep -c '^[a-z_]* *control .* FAIL$$' $(CHECKS_DIR)/selftest/xprop_bank.rpt); \
	[ "$$failed" -gt 0 ] && grep -q '^XPROP FAIL$$' $(CHECKS_DIR)/selftest/xprop_bank.rpt && \
	echo "xprop self-test of ers_bank: $$failed control outputs unknown when the reset reaches no cell"
