# scan shift and reset simulations of each level

include tools/sim.mk

CHECK_STAGE ?= final
CHECK_LEVELS := ers_link_rx ers_slice
CHECKS_DIR := build/checks
CELL_MODELS := build/sim/cells/asap7_cells.v
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MEMORY_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
PARTITION_RX := build/flow/ers_link_rx

.PHONY: sim-checks $(addprefix scan-shift-,$(CHECK_LEVELS)) $(addprefix xprop-,$(CHECK_LEVELS))
.PHONY: scan-shift-selftest xprop-selftest xprop-diagnosis-ers_slice

sim-checks: $(addprefix scan-shift-,$(CHECK_LEVELS)) $(addprefix xprop-,$(CHECK_LEVELS))

$(CELL_MODELS): scripts/sim_cells.py
	@python3 scripts/sim_cells.py $(CELL_MODEL_DIR) $@

# scan shift
scan_clocks_ers_link_rx := core_clk rx_clk
scan_held_ers_link_rx := core_rst_n=1 rx_rst_n=1 scan_en=1 test_mode=1
scan_sources_ers_link_rx :=

scan_clocks_ers_slice := core_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
scan_held_ers_slice := core_rst_n=1 ring_rst_n=1 rx_rst_n0=1 rx_rst_n1=1 rx_rst_n2=1 rx_rst_n3=1 scan_en=1 test_mode=1
scan_sources_ers_slice := $(MEMORY_MODELS) $$dir/ers_link_rx.v
scan_copy_ers_slice := cp $(PARTITION_RX)/$(CHECK_STAGE).v $$dir/ers_link_rx.v; \
  cp $(PARTITION_RX)/scan_chains.tsv $$dir/ers_link_rx_scan_chains.tsv;
scan_partitions_ers_slice := $(foreach link,0 1 2 3,\
  --partition u_link$(link):$$dir/ers_link_rx_scan_chains.tsv:$(shell echo $$((9 + 3 * $(link)))):rx_clk=rx_clk$(link))

# inputs are copied first, so that a layout written meanwhile cannot mix two versions
$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/$*/scan; rm -rf $$dir; mkdir -p $$dir; \
	cp build/flow/$*/$(CHECK_STAGE).v $$dir/netlist.v; cp build/flow/$*/scan_chains.tsv $$dir/scan_chains.tsv; \
	$(scan_copy_$*) \
	python3 scripts/scan_shift.py bench --top $* --netlist $$dir/netlist.v --label build/flow/$*/$(CHECK_STAGE).v \
	  --chains $$dir/scan_chains.tsv --chains-label build/flow/$*/scan_chains.tsv $(scan_partitions_$*) $(addprefix --clock ,$(scan_clocks_$*)) \
	  $(addprefix --hold ,$(scan_held_$*)) --out $$dir > $$dir/bench.log 2>&1 && \
	{ $(call sim_run,scan_shift_tb,$(CELL_MODELS) $(scan_sources_$*) $$dir/netlist.v $$dir/scan_shift_tb.sv,\
	  $(sim_netlist_options),$$dir/sim.log,$$dir/sim.status); }; \
	python3 scripts/scan_shift.py report --plan $$dir/plan.json --log $$dir/sim.log --status $$dir/sim.status \
	  --bench-log $$dir/bench.log --report $(CHECKS_DIR)/$*/scan_shift.rpt

# a copy of the receiver's netlist with chain 2 cut and two flops of chain 0 exchanged must fail on both chains
scan-shift-selftest: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/selftest/scan; rm -rf $$dir; mkdir -p $$dir; \
	cp $(PARTITION_RX)/$(CHECK_STAGE).v $$dir/intact.v; cp $(PARTITION_RX)/scan_chains.tsv $$dir/scan_chains.tsv; \
	python3 scripts/scan_shift.py damage --top ers_link_rx --netlist $$dir/intact.v --chains $$dir/scan_chains.tsv \
	  --cut 2:60 --swap 0:100:900 --out $$dir/netlist.v > $$dir/damage.log 2>&1 || { cat $$dir/damage.log; exit 1; }; \
	cat $$dir/damage.log; \
	python3 scripts/scan_shift.py bench --top ers_link_rx --netlist $$dir/netlist.v --label "damaged copy of $(PARTITION_RX)/$(CHECK_STAGE).v" \
	  --chains $$dir/scan_chains.tsv $(addprefix --clock ,$(scan_clocks_ers_link_rx)) \
	  $(addprefix --hold ,$(scan_held_ers_link_rx)) --out $$dir > $$dir/bench.log 2>&1 && \
	{ $(call sim_run,scan_shift_tb,$(CELL_MODELS) $$dir/netlist.v $$dir/scan_shift_tb.sv,\
	  $(sim_netlist_options),$$dir/sim.log,$$dir/sim.status); }; \
	python3 scripts/scan_shift.py report --plan $$dir/plan.json --log $$dir/sim.log --status $$dir/sim.status \
	  --bench-log $$dir/bench.log --report $(CHECKS_DIR)/selftest/scan_shift.rpt; \
	grep -q '^    0 .* FAIL$$' $(CHECKS_DIR)/selftest/scan_shift.rpt && grep -q '^    1 .* pass$$' $(CHECKS_DIR)/selftest/scan_shift.rpt && \
	grep -q '^    2 .* FAIL$$' $(CHECKS_DIR)/selftest/scan_shift.rpt && grep -q '^SCAN SHIFT FAIL$$' $(CHECKS_DIR)/selftest/scan_shift.rpt && \
	echo "scan shift self-test: the damaged chains 0 and 2 fail, chain 1 passes"

# four-state reset
xprop_signals_ers_link_rx := beat_valid,link_reset,frame_error,crc_error,beat_data
xprop_rtl_ers_link_rx = $(shell python3 scripts/xprop.py files --design designs/ers_link_rx.json) tb/models/ICGx1_ASAP7_75t_L.sv
xprop_sources_ers_link_rx :=

xprop_signals_ers_slice := out_valid,cr_return[0],cr_return[1],cr_return[2],cr_return[3],ring_out_valid,out_conn,out_data,ring_out_data
xprop_rtl_ers_slice = $(shell python3 scripts/xprop.py files --design designs/ers_slice.json) tb/models/ICGx1_ASAP7_75t_L.sv $(MEMORY_MODELS)
xprop_sources_ers_slice := $(MEMORY_MODELS) $$dir/ers_link_rx.v
xprop_copy_ers_slice := cp $(PARTITION_RX)/$(CHECK_STAGE).v $$dir/ers_link_rx.v;

xprop_bench = tb/xprop/ers_xprop_probe.sv tb/xprop/$(1)_xprop_tb.sv

$(addprefix xprop-,$(CHECK_LEVELS)): xprop-%: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/$*/xprop; rm -rf $$dir; mkdir -p $$dir; \
	$(call sim_run,$*_xprop_tb,$(xprop_rtl_$*) $(call xprop_bench,$*),$(sim_rtl_options),$$dir/rtl.log,$$dir/rtl.status); \
	cp build/flow/$*/$(CHECK_STAGE).v $$dir/netlist.v; $(xprop_copy_$*) \
	$(call sim_run,$*_xprop_tb,$(CELL_MODELS) $(xprop_sources_$*) $$dir/netlist.v $(call xprop_bench,$*),\
	  $(sim_netlist_options),$$dir/netlist.log,$$dir/netlist.status); \
	python3 scripts/xprop.py report --level $* --signals '$(xprop_signals_$*)' \
	  --run RTL $$dir/rtl.log $$dir/rtl.status \
	  --run 'netlist build/flow/$*/$(CHECK_STAGE).v' $$dir/netlist.log $$dir/netlist.status \
	  --report $(CHECKS_DIR)/$*/xprop.rpt

# the top's netlist around the receiver's RTL, to tell the top's own unknowns from the receiver's
xprop-diagnosis-ers_slice: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/ers_slice/xprop_diagnosis; rm -rf $$dir; mkdir -p $$dir; \
	cp build/flow/ers_slice/$(CHECK_STAGE).v $$dir/netlist.v; \
	$(call sim_run,ers_slice_xprop_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(xprop_rtl_ers_link_rx) $$dir/netlist.v \
	  $(call xprop_bench,ers_slice),$(sim_netlist_options),$$dir/netlist.log,$$dir/netlist.status); \
	python3 scripts/xprop.py report --level ers_slice --signals '$(xprop_signals_ers_slice)' \
	  --run 'top netlist build/flow/ers_slice/$(CHECK_STAGE).v with the receiver RTL' $$dir/netlist.log $$dir/netlist.status \
	  --report $(CHECKS_DIR)/ers_slice/xprop_diagnosis.rpt

# a copy of the RTL whose credit counters lose their reset must fail on cr_return
xprop-selftest: $(CELL_MODELS)
	@dir=$(CHECKS_DIR)/selftest/xprop; rm -rf $$dir; mkdir -p $$dir/rtl; \
	sed '/pending\[p\] <= 4.d0;/d' rtl/ers_credit.sv > $$dir/rtl/ers_credit.sv; \
	if cmp -s rtl/ers_credit.sv $$dir/rtl/ers_credit.sv; then echo "xprop self-test: the reset to remove was not found"; exit 1; fi; \
	diff rtl/ers_credit.sv $$dir/rtl/ers_credit.sv; \
	$(call sim_run,ers_slice_xprop_tb,$(subst rtl/ers_credit.sv,$$dir/rtl/ers_credit.sv,$(xprop_rtl_ers_slice)) \
	  $(call xprop_bench,ers_slice),$(sim_rtl_options),$$dir/rtl.log,$$dir/rtl.status); \
	python3 scripts/xprop.py report --level ers_slice --signals '$(xprop_signals_ers_slice)' \
	  --run 'RTL with the reset of the credit counters removed' $$dir/rtl.log $$dir/rtl.status \
	  --report $(CHECKS_DIR)/selftest/xprop.rpt > /dev/null; \
	grep -q '^cr_return\[0\] .* FAIL$$' $(CHECKS_DIR)/selftest/xprop.rpt && grep -q '^XPROP FAIL$$' $(CHECKS_DIR)/selftest/xprop.rpt && \
	echo "xprop self-test: cr_return is unknown on the RTL without the credit counters' reset"
