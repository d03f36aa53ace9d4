# timing, clock and cell checks of the routed levels; reports in build/checks/
CHECK_STAGE ?= final
CHECK_JOBS ?= 2
CHECK_BLOCKS ?= ers_link_rx ers_bank
check_levels := $(CHECK_BLOCKS) ers_slice
check_cmd = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_FLOW=$(LAYOUTS) CHECK_DIR=$(CHECK_DIR) CHECK_BLOCKS="$(CHECK_BLOCKS)" \
  python3 scripts/sta/checks.py \
  --stage $(CHECK_STAGE) --jobs $(CHECK_JOBS)

.PHONY: sta-checks flat-timing lane-skew lane-table clock-tree cell-mix \
  $(addprefix clock-tree-,$(check_levels)) $(addprefix cell-mix-,$(check_levels))

# every check runs, so that one miss does not hide the others
sta-checks:
	@status=0; for check in flat-timing lane-skew clock-tree cell-mix; do \
	  $(check_cmd) $$check || status=1; \
	done; exit $$status

flat-timing:
	$(check_cmd) flat-timing

lane-skew:
	$(check_cmd) lane-skew

# the lane table of the hand-off, from the last sessions' records where their inputs are unchanged
lane-table:
	$(check_cmd) lane-skew --reuse

clock-tree:
	$(check_cmd) clock-tree

cell-mix:
	$(check_cmd) cell-mix

$(addprefix clock-tree-,$(check_levels)): clock-tree-%:
	$(check_cmd) clock-tree --level $*

$(addprefix cell-mix-,$(check_levels)): cell-mix-%:
	$(check_cmd) cell-mix --level $*
