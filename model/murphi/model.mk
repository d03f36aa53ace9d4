# make model: the Murphi models, outside CI

murphi_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
murphi_root := $(abspath $(murphi_dir)/../..)
murphi_build := $(murphi_root)/build/murphi
murphi_threads ?= 4
murphi_timeout ?= 300
RUMUR ?= rumur
MURPHI_CC ?= cc

# variants of the pipeline model, written into the build folder with some constants changed
pipeline_wheel_reset := conns=1 cache_entries=1 time_max=5 ingress_restarts=1 link_resets=1
pipeline_wheel_loss := conns=1 cache_entries=1 sends=3 time_max=5
pipeline_cache := conns=3 other_sends=1 copy_modes=2
pipeline_drain := conns=2 other_sends=1 copy_modes=1 time_max=4
pipeline_advance := sends=3 other_sends=1 copy_modes=1 first_expected=8 time_max=3 writeback_may_wait=true
pipeline_advance_rescue := other_sends=2 copy_modes=1 first_expected=8 time_max=2
pipeline_advance_copies := conns=1 cache_entries=1 sends=3 first_expected=8 time_max=3 link_resets=1 \
  writeback_may_wait=true

# variants that must fail, with the property that fails
wheel_naive := naive_fine=true naive_coarse=true
wheel_naive_fine := naive_fine=true
wheel_store := busy_sees_store=false
pipeline_advance_clean_fix := sends=3 other_sends=1 copy_modes=1 first_expected=8 time_max=3 writeback_may_wait=true \
  fix_skips_dirty=true
pipeline_advance_writeback_first := sends=3 other_sends=1 copy_modes=1 first_expected=8 time_max=3 \
  writeback_may_wait=true writeback_first=true
fails_ers_wheel_naive := pointer passes a bin that still holds cells
fails_ers_wheel_naive_fine := fine pointer passes a bin that still holds cells
fails_ers_wheel_store := coarse pointer passes a bin that still holds cells
fails_ers_pipeline_advance_clean_fix := the table never marks a number whose slot holds another cell
fails_ers_pipeline_advance_writeback_first := clean cache entries stand for the number in the table

murphi_models := ers_messages ers_pipeline ers_pipeline_wheel_reset ers_pipeline_wheel_loss ers_pipeline_cache ers_pipeline_drain \
  ers_pipeline_advance ers_pipeline_advance_rescue ers_pipeline_advance_copies ers_wheel
murphi_failing := ers_wheel_naive ers_wheel_naive_fine ers_wheel_store ers_pipeline_advance_clean_fix \
  ers_pipeline_advance_writeback_first

.PHONY: model $(addprefix model-,$(murphi_models) $(murphi_failing))

model: $(addprefix model-,$(murphi_models) $(murphi_failing))

define apply_settings
@mkdir -p $(murphi_build)
sed $(foreach setting,$(2),-e 's/^  $(word 1,$(subst =, ,$(setting))): .*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') $(1) > $@
@for setting in $(2); do grep -q "^  $${setting%%=*}: $${setting#*=};" $@ || { echo "$@: $$setting not applied"; exit 1; }; done
endef

$(murphi_build)/ers_pipeline_%.m: $(murphi_dir)/ers_pipeline.m $(MAKEFILE_LIST)
	$(call apply_settings,$<,$(pipeline_$*))

$(murphi_build)/ers_wheel_%.m: $(murphi_dir)/ers_wheel.m $(MAKEFILE_LIST)
	$(call apply_settings,$<,$(wheel_$*))

$(murphi_build)/%.m: $(murphi_dir)/%.m
	@mkdir -p $(murphi_build)
	cp $< $@

# a failing verifier runs on one thread, so that its trace is the shortest
$(murphi_build)/%.c: $(murphi_build)/%.m
	$(RUMUR) --threads $(if $(filter $(murphi_failing),$*),1,$(murphi_threads)) --deadlock-detection stuck --output $@ $<

$(murphi_build)/%: $(murphi_build)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier that times out, crashes or reports an error fails the target
$(addprefix model-,$(murphi_models)): model-%: $(murphi_build)/%
	@start=$$(date +%s); \
	timeout $(murphi_timeout) $< > $(murphi_build)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(murphi_build)/$*.log; then \
	  grep -m1 -A2 'error trace for the error' $(murphi_build)/$*.log; \
	  echo "$*: FAILED (exit $$status after $$seconds s), see $(murphi_build)/$*.log"; exit 1; \
	fi; \
	echo "$*: no error found, $$(grep -A2 '^State Space Explored' $(murphi_build)/$*.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'), $$seconds s in all"

# a verifier that must fail passes only with an error trace for its own property
$(addprefix model-,$(murphi_failing)): model-%: $(murphi_build)/%
	@start=$$(date +%s); \
	timeout $(murphi_timeout) $< > $(murphi_build)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 1 ] || ! grep -q '^	invariant ".*$(fails_$*)" failed' $(murphi_build)/$*.log; then \
	  grep -m1 -A2 'error trace for the error' $(murphi_build)/$*.log; \
	  echo "$*: FAILED, expected a trace for '$(fails_$*)' (exit $$status after $$seconds s), see $(murphi_build)/$*.log"; exit 1; \
	fi; \
	echo "$*: fails as expected, $$(grep -m1 '^	invariant' $(murphi_build)/$*.log | sed -e 's/^[[:space:]]*//'), $$(grep -A2 '^State Space Explored' $(murphi_build)/$*.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'), $$seconds s in all"
