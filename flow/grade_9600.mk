# LPDDR5X-9600 speed grade
# ch_clk and mem_hi run at 1200 MHz (833.3 ps). The grade is a new layout of
# both levels in the same outline and pins, built from the hand-off RTL: a
# copy of the RTL with the set-base patch applied. Its results lie under
# build/grade_9600/, beside those of the base grade, which stay as they are.

GRADE_NAME := grade_9600
GRADE_BUILD := $(ROOT)/build/$(GRADE_NAME)
GRADE_RTL := $(GRADE_BUILD)/rtl
GRADE_CHANNEL := $(GRADE_BUILD)/btc_channel
GRADE_TOP := $(GRADE_BUILD)/btc_top
GRADE_CHANNEL_RTL = $(sort $(wildcard $(GRADE_RTL)/common/*.sv)) $(sort $(wildcard $(GRADE_RTL)/channel/*.sv))
GRADE_TOP_RTL = $(GRADE_CHANNEL_RTL) $(sort $(wildcard $(GRADE_RTL)/top/*.sv))

# Settings of each level in the grade
GRADE_CHANNEL_MAKE = $(MAKE) --no-print-directory LEVEL=btc_channel SPEED_GRADE=9600 \
  RESULTS_DIR=$(GRADE_CHANNEL) RTL_FILES="$(GRADE_CHANNEL_RTL)"
GRADE_TOP_MAKE = $(MAKE) --no-print-directory LEVEL=btc_top SPEED_GRADE=9600 \
  RESULTS_DIR=$(GRADE_TOP) RTL_FILES="$(GRADE_TOP_RTL)" \
  PARTITION_VIEWS=$(GRADE_CHANNEL)/abstract PARTITION_GDS=$(GRADE_CHANNEL)/final.gds \
  PARTITION_DEFS=btc_channel=$(GRADE_CHANNEL)/final.def

# The hand-off RTL: the frozen RTL with the set-base patch, in a copy
.PHONY: grade-9600-rtl
grade-9600-rtl:
	@mkdir -p $(GRADE_BUILD)
	@$(STAGE) grade_rtl $(GRADE_BUILD)/rtl.stamp $(GRADE_RTL)/channel/lookup_pipeline.sv \
	  --in $(ROOT)/eco/base_invalidate/rtl.patch $(sort $(wildcard $(ROOT)/rtl/*/*.sv)) \
	  -- bash -c 'rm -rf $(GRADE_RTL) && cp -r $(ROOT)/rtl $(GRADE_RTL) && patch -s -p1 -d $(GRADE_BUILD) < $(ROOT)/eco/base_invalidate/rtl.patch'

# grade-9600-channel-STAGE and grade-9600-top-STAGE run one level's stage in
# the grade, as channel-STAGE and top-STAGE do in the base grade
grade-9600-channel-%: grade-9600-rtl
	@$(GRADE_CHANNEL_MAKE) level-$*

grade-9600-top-%: grade-9600-channel-abstract
	@$(GRADE_TOP_MAKE) level-$*

.PHONY: grade-9600
grade-9600: grade-9600-top-final

# Testbench copies at the grade's full rate, which sign-off runs as extra
# benches
.PHONY: grade-9600-bench
grade-9600-bench:
	@mkdir -p $(GRADE_BUILD)
	@$(STAGE) grade_bench $(GRADE_BUILD)/tb.stamp $(GRADE_BUILD)/tb/btc_channel_tb_9600.sv \
	  --in $(ROOT)/checks/grade_bench $(ROOT)/tb/channel/btc_channel_tb.sv $(ROOT)/tb/top/btc_top_tb.sv \
	    $(ROOT)/tb/top/top_bench_pkg.sv \
	  -- python3 $(ROOT)/checks/grade_bench --period-ns 0.8333 --grade 9600 --out $(GRADE_BUILD)/tb

# Sign-off runs of the grade at both levels
GRADE_SIGNOFF_CHANNEL = build/signoff/btc_channel_9600
GRADE_SIGNOFF_TOP = build/signoff/btc_top_9600
.PHONY: grade-9600-signoff
grade-9600-signoff: grade-9600 grade-9600-bench
	@signoff run signoff/btc_channel_9600.toml
	@signoff run signoff/btc_top_9600.toml

# The partition's power before leakage recovery, from a power run on the
# ECO stage's layout, which holds the same cells with their first masters
.PHONY: grade-9600-power-before-recovery
grade-9600-power-before-recovery: grade-9600-channel-final grade-9600-bench
	@signoff run signoff/btc_channel_9600.toml --only power -D layout=eco --out $(GRADE_SIGNOFF_CHANNEL)_eco

# Own checks on the grade's layouts, each with its broken copy
GRADE_TOP_NETLISTS = $(GRADE_TOP)/final.v $(GRADE_CHANNEL)/final.v
GRADE_TOP_CHAINS = --chains btc_top=$(GRADE_TOP)/scan/chains.txt --chains btc_channel=$(GRADE_CHANNEL)/scan/chains.txt
.PHONY: grade-9600-channel-scan-check grade-9600-channel-scan-check-bad grade-9600-top-scan-check \
  grade-9600-top-scan-check-bad grade-9600-channel-reset-check grade-9600-channel-reset-check-bad \
  grade-9600-top-reset-check grade-9600-top-reset-check-bad grade-9600-drc-markers-check \
  grade-9600-drc-markers-check-bad
grade-9600-channel-scan-check: grade-9600-channel-final
	@$(ROOT)/checks/scan_shift_check btc_channel $(GRADE_CHANNEL)/final.v \
	  --chains btc_channel=$(GRADE_CHANNEL)/scan/chains.txt --out $(GRADE_BUILD)/check_sim/btc_channel/scan_shift
grade-9600-channel-scan-check-bad: grade-9600-channel-final
	@$(ROOT)/checks/scan_shift_check_bad btc_channel $(GRADE_CHANNEL)/final.v \
	  --chains btc_channel=$(GRADE_CHANNEL)/scan/chains.txt --work $(GRADE_BUILD)/check_sim/bad/btc_channel
grade-9600-top-scan-check: grade-9600
	@$(ROOT)/checks/scan_shift_check btc_top $(GRADE_TOP_NETLISTS) $(GRADE_TOP_CHAINS) \
	  --out $(GRADE_BUILD)/check_sim/btc_top/scan_shift
grade-9600-top-scan-check-bad: grade-9600
	@$(ROOT)/checks/scan_shift_check_bad btc_top $(GRADE_TOP_NETLISTS) $(GRADE_TOP_CHAINS) \
	  --work $(GRADE_BUILD)/check_sim/bad/btc_top
grade-9600-channel-reset-check: grade-9600-channel-final
	@$(ROOT)/checks/reset_state_check btc_channel $(GRADE_CHANNEL)/final.v \
	  --out $(GRADE_BUILD)/check_sim/btc_channel/reset_state
grade-9600-channel-reset-check-bad: grade-9600-channel-final
	@$(ROOT)/checks/reset_state_check_bad btc_channel $(GRADE_CHANNEL)/final.v \
	  --work $(GRADE_BUILD)/check_sim/bad/btc_channel
grade-9600-top-reset-check: grade-9600
	@$(ROOT)/checks/reset_state_check btc_top $(GRADE_TOP_NETLISTS) --out $(GRADE_BUILD)/check_sim/btc_top/reset_state
grade-9600-top-reset-check-bad: grade-9600
	@$(ROOT)/checks/reset_state_check_bad btc_top $(GRADE_TOP_NETLISTS) --work $(GRADE_BUILD)/check_sim/bad/btc_top

# The grade's top DRC markers, from its last sign-off run
grade-9600-drc-markers-check:
	@$(ROOT)/checks/drc_markers_check $(GRADE_SIGNOFF_TOP)/drc $(GRADE_TOP)/final.def $(GRADE_CHANNEL)/final.def
grade-9600-drc-markers-check-bad:
	@BAD_WORK_DIR=$(GRADE_BUILD)/drc_markers_check_bad $(ROOT)/checks/drc_markers_check_bad \
	  $(GRADE_SIGNOFF_TOP)/drc $(GRADE_TOP)/final.def $(GRADE_CHANNEL)/final.def

# Timing and clock trees across the grade's hierarchy, in one set of flat
# sessions from both levels' sign-off runs
GRADE_FLAT = --top-dir $(GRADE_SIGNOFF_TOP) --block-dir $(GRADE_SIGNOFF_CHANNEL)
.PHONY: grade-9600-flat-timing grade-9600-flat-timing-bad grade-9600-clock-tree-check grade-9600-clock-tree-check-bad
grade-9600-flat-timing:
	@SPEED_GRADE=9600 $(ROOT)/checks/flat_timing $(GRADE_FLAT) --work $(GRADE_BUILD)/check_timing/flat --threads 3
grade-9600-flat-timing-bad:
	@SPEED_GRADE=9600 BAD_WORK=$(GRADE_BUILD)/check_timing/flat_timing_bad $(ROOT)/checks/flat_timing_bad \
	  $(GRADE_FLAT) --threads 1
grade-9600-clock-tree-check:
	@SPEED_GRADE=9600 $(ROOT)/checks/clock_tree_check $(GRADE_FLAT) --work $(GRADE_BUILD)/check_timing/flat --threads 3
grade-9600-clock-tree-check-bad:
	@SPEED_GRADE=9600 BAD_WORK=$(GRADE_BUILD)/check_timing/clock_tree_check_bad $(ROOT)/checks/clock_tree_check_bad \
	  $(GRADE_FLAT) --threads 1

# Cells that the grade's layouts add, by kind and threshold, with the cells'
# power against release 1.1's and before leakage recovery, and the layout
# targets across both levels
GRADE_TARGETS = --channel-report $(GRADE_SIGNOFF_CHANNEL)/report.json --top-report $(GRADE_SIGNOFF_TOP)/report.json \
  --channel-hold $(GRADE_CHANNEL)/reports/final_hold_cells.rpt --top-hold $(GRADE_TOP)/reports/final_hold_cells.rpt \
  --channel-def $(GRADE_CHANNEL)/final.def --top-def $(GRADE_TOP)/final.def \
  --clock-figures $(GRADE_BUILD)/check_timing/flat/clock_tree_figures.json --baseline grade_9600
# Release 1.1's power comes from make signoff's runs where they are in the
# checkout, else from power runs of their own on release 1.1's layouts.
release_power = $(or $(wildcard $(ROOT)/build/signoff/$(1)/power/instances.tsv),$(ROOT)/build/signoff/$(1).power/power/instances.tsv)
release_run = $(patsubst %/power/instances.tsv,%,$(call release_power,$(1)))
.PHONY: release-1.1-power grade-9600-layout-cells grade-9600-layout-targets grade-9600-layout-targets-bad
release-1.1-power:
	@for level in btc_channel btc_top; do \
	  if [ -f build/signoff/$$level/power/instances.tsv ]; then \
	    echo "== $$level: power of make signoff's run"; \
	  else \
	    signoff run signoff/$$level.toml --only power --out build/signoff/$$level.power || exit 1; \
	  fi; \
	done

grade-9600-layout-cells: grade-9600
	@$(GRADE_CHANNEL_MAKE) level-layout-cells LAYOUT_POWER=$(ROOT)/$(GRADE_SIGNOFF_CHANNEL)/power/instances.tsv \
	  LAYOUT_COMPARE="release_1.1=$(call release_power,btc_channel) before_recovery=$(ROOT)/$(GRADE_SIGNOFF_CHANNEL)_eco/power/instances.tsv" \
	  LAYOUT_LEAKAGE="grade_9600=$(ROOT)/$(GRADE_SIGNOFF_CHANNEL) before_recovery=$(ROOT)/$(GRADE_SIGNOFF_CHANNEL)_eco release_1.1=$(call release_run,btc_channel)"
	@$(GRADE_TOP_MAKE) level-layout-cells LAYOUT_POWER=$(ROOT)/$(GRADE_SIGNOFF_TOP)/power/instances.tsv \
	  LAYOUT_COMPARE="release_1.1=$(call release_power,btc_top)" \
	  LAYOUT_LEAKAGE="grade_9600=$(ROOT)/$(GRADE_SIGNOFF_TOP) release_1.1=$(call release_run,btc_top)"

grade-9600-layout-targets: grade-9600-layout-cells
	@$(ROOT)/checks/layout_targets $(GRADE_TARGETS)

grade-9600-layout-targets-bad:
	@$(ROOT)/checks/layout_targets_bad $(GRADE_TARGETS) --work $(GRADE_BUILD)/check_timing/layout_targets_bad

# Layout checks of each level against its own placement
.PHONY: grade-9600-channel-layout-check grade-9600-channel-layout-check-bad grade-9600-top-layout-check \
  grade-9600-top-layout-check-bad
grade-9600-channel-layout-check grade-9600-channel-layout-check-bad: grade-9600-channel-%: grade-9600-rtl
	@$(GRADE_CHANNEL_MAKE) level-$*
grade-9600-top-layout-check grade-9600-top-layout-check-bad: grade-9600-top-%: grade-9600-channel-abstract
	@$(GRADE_TOP_MAKE) level-$*

# Hand-off views of the grade, and the top timed on the partition's per-mode
# models against the grade's top sign-off
GRADE_HANDOFF_REPORT = --report $(GRADE_SIGNOFF_TOP)/report.json --top-def build/$(GRADE_NAME)/btc_top/final.def
.PHONY: views-9600 views-9600-check views-9600-check-bad
views-9600: grade-9600
	@$(GRADE_CHANNEL_MAKE) level-views
	@$(GRADE_TOP_MAKE) level-views

views-9600-check:
	@SPEED_GRADE=9600 $(ROOT)/checks/views_check --top-views $(GRADE_TOP)/views --block-views $(GRADE_CHANNEL)/views \
	  $(GRADE_HANDOFF_REPORT) --work $(GRADE_BUILD)/views_check

views-9600-check-bad:
	@SPEED_GRADE=9600 VIEWS_TOP=$(GRADE_TOP)/views VIEWS_BLOCK=$(GRADE_CHANNEL)/views \
	  BAD_WORK=$(GRADE_BUILD)/views_check_bad \
	  $(ROOT)/checks/views_check_bad $(GRADE_HANDOFF_REPORT)

# Both levels from a clean checkout, their sign-off and every own check
.PHONY: signoff-9600
signoff-9600:
	@$(ROOT)/checks/run_signoff_9600

# Spare cells of both levels of the grade
.PHONY: grade-9600-spare-check grade-9600-spare-check-bad
grade-9600-spare-check: grade-9600
	@$(GRADE_CHANNEL_MAKE) level-spare-check
	@$(GRADE_TOP_MAKE) level-spare-check
grade-9600-spare-check-bad: grade-9600
	@$(GRADE_CHANNEL_MAKE) level-spare-check-bad
	@$(GRADE_TOP_MAKE) level-spare-check-bad
