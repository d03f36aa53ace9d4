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

murphi_models := ers_messages ers_pipeline ers_pipeline_wheel_reset ers_pipeline_wheel_loss ers_pipeline_cache ers_pipeline_drain

.PHONY: model $(addprefix model-,$(murphi_models))

model: $(addprefix model-,$(murphi_models))

$(murphi_build)/ers_pipeline_%.m: $(murphi_dir)/ers_pipeline.m $(MAKEFILE_LIST)
	@mkdir -p $(murphi_build)
	sed $(foreach setting,$(pipeline_$*),-e 's/^  $(word 1,$(subst =, ,$(setting))): .*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') $< > $@
	@for setting in $(pipeline_$*); do grep -q "^  $${setting%%=*}: $${setting#*=};" $@ || { echo "$@: $$setting not applied"; exit 1; }; done

$(murphi_build)/%.m: $(murphi_dir)/%.m
	@mkdir -p $(murphi_build)
	cp $< $@

$(murphi_build)/%.c: $(murphi_build)/%.m
	$(RUMUR) --threads $(murphi_threads) --deadlock-detection stuck --output $@ $<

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
