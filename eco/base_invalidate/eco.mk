# Set-base invalidation by ECO
# The frozen RTL, scripts and layouts stay as they are. The patch is applied
# to a copy of the RTL, the copy is synthesised, and the routed partition
# takes on the new netlist. The top's layout is unchanged and merges the
# changed partition's GDS.

ECO_NAME := base_invalidate
ECO_FOLDER := $(ROOT)/eco/$(ECO_NAME)
ECO_BUILD := $(ROOT)/build/$(ECO_NAME)
ECO_RTL := $(ECO_BUILD)/rtl
ECO_CHANNEL := $(ECO_BUILD)/btc_channel
ECO_TOP := $(ECO_BUILD)/btc_top
ECO_CHANNEL_RTL = $(sort $(wildcard $(ECO_RTL)/common/*.sv)) $(sort $(wildcard $(ECO_RTL)/channel/*.sv))

# The patched copy is made ahead of the recipe that lists its files. CI
# takes it alone for the function checks; the layouts take it after the
# frozen top.
.PHONY: eco-base-invalidate eco-base-invalidate-rtl eco-base-invalidate-patch eco-base-invalidate-signoff
eco-base-invalidate-rtl: top-final eco-base-invalidate-patch

eco-base-invalidate-patch:
	@mkdir -p $(ECO_BUILD)
	@$(STAGE) eco_rtl $(ECO_BUILD)/rtl.stamp $(ECO_RTL)/channel/lookup_pipeline.sv \
	  --in $(ECO_FOLDER)/rtl.patch $(sort $(wildcard $(ROOT)/rtl/*/*.sv)) \
	  -- bash -c 'rm -rf $(ECO_RTL) && cp -r $(ROOT)/rtl $(ECO_RTL) && patch -s -p1 -d $(ECO_BUILD) < $(ECO_FOLDER)/rtl.patch'

eco-base-invalidate: eco-base-invalidate-rtl
	@$(MAKE) --no-print-directory LEVEL=btc_channel RESULTS_DIR=$(ECO_CHANNEL) \
	  RTL_FILES="$(ECO_CHANNEL_RTL)" eco-channel
	@$(MAKE) --no-print-directory LEVEL=btc_top RESULTS_DIR=$(ECO_TOP) eco-top

# Both levels' sign-off runs of the change
eco-base-invalidate-signoff: eco-base-invalidate
	@signoff run signoff/btc_channel_$(ECO_NAME).toml
	@signoff run signoff/btc_top_$(ECO_NAME).toml

# Settings of each level with the changed partition's layout and views
ECO_CHANNEL_MAKE = $(MAKE) --no-print-directory LEVEL=btc_channel RESULTS_DIR=$(ECO_CHANNEL) \
  RTL_FILES="$(ECO_CHANNEL_RTL)"
ECO_TOP_MAKE = $(MAKE) --no-print-directory LEVEL=btc_top RESULTS_DIR=$(ECO_TOP) \
  PARTITION_VIEWS=$(ECO_CHANNEL)/abstract PARTITION_DEFS=btc_channel=$(ECO_CHANNEL)/final.def
ECO_SIGNOFF_TOP = build/signoff/btc_top_$(ECO_NAME)
ECO_SIGNOFF_CHANNEL = build/signoff/btc_channel_$(ECO_NAME)
ECO_TOP_NETLISTS = $(ECO_TOP)/final.v $(ECO_CHANNEL)/final.v
ECO_TOP_CHAINS = --chains btc_top=$(ECO_TOP)/scan/chains.txt --chains btc_channel=$(ECO_CHANNEL)/scan/chains.txt

# Hand-off views of the changed design: the changed partition's, and the
# top's on them. Release 1.0 hands off this design.
.PHONY: views eco-base-invalidate-views
views: eco-base-invalidate-views
eco-base-invalidate-views: eco-base-invalidate
	@$(ECO_CHANNEL_MAKE) VIEWS_AFTER= level-views
	@$(ECO_TOP_MAKE) VIEWS_AFTER= level-views

# Own checks on the changed layouts, each with its broken copy
# The layout checks read the frozen placement for the utilisation at
# placement, since the change is made on the routed layout.
.PHONY: eco-channel-layout-check eco-channel-layout-check-bad eco-top-layout-check eco-top-layout-check-bad \
  eco-channel-scan-check eco-channel-scan-check-bad eco-top-scan-check eco-top-scan-check-bad \
  eco-channel-reset-check eco-channel-reset-check-bad eco-top-reset-check eco-top-reset-check-bad \
  eco-drc-markers-check eco-drc-markers-check-bad eco-flat-timing eco-flat-timing-bad \
  eco-clock-tree-check eco-clock-tree-check-bad
# Hold cells and layout targets of the changed layouts
.PHONY: eco-layout-targets eco-layout-targets-bad
ECO_TARGETS = --channel-report $(ECO_SIGNOFF_CHANNEL)/report.json --top-report $(ECO_SIGNOFF_TOP)/report.json \
  --channel-hold $(ECO_CHANNEL)/reports/final_hold_cells.rpt --top-hold $(ECO_TOP)/reports/final_hold_cells.rpt \
  --channel-def $(ECO_CHANNEL)/final.def --top-def $(ECO_TOP)/final.def \
  --clock-figures $(ECO_BUILD)/check_timing/flat/clock_tree_figures.json --baseline eco
eco-layout-targets: eco-base-invalidate
	@HOLD_REPORT_STAGE=final $(ECO_CHANNEL_MAKE) level-script SCRIPT=$(FLOW_DIR)/hold_report.tcl
	@HOLD_REPORT_STAGE=final $(ECO_TOP_MAKE) level-script SCRIPT=$(FLOW_DIR)/hold_report.tcl
	@$(ROOT)/checks/layout_targets $(ECO_TARGETS)

eco-layout-targets-bad:
	@$(ROOT)/checks/layout_targets_bad $(ECO_TARGETS) --work $(ECO_BUILD)/check_timing/layout_targets_bad

eco-channel-layout-check eco-channel-layout-check-bad: eco-channel-%: eco-base-invalidate
	@$(ECO_CHANNEL_MAKE) eco-level-$*
eco-top-layout-check eco-top-layout-check-bad: eco-top-%: eco-base-invalidate
	@$(ECO_TOP_MAKE) eco-level-$*

eco-channel-scan-check: eco-base-invalidate
	@$(ROOT)/checks/scan_shift_check btc_channel $(ECO_CHANNEL)/final.v \
	  --chains btc_channel=$(ECO_CHANNEL)/scan/chains.txt --out $(ECO_BUILD)/check_sim/btc_channel/scan_shift
eco-channel-scan-check-bad: eco-base-invalidate
	@$(ROOT)/checks/scan_shift_check_bad btc_channel $(ECO_CHANNEL)/final.v \
	  --chains btc_channel=$(ECO_CHANNEL)/scan/chains.txt --work $(ECO_BUILD)/check_sim/bad/btc_channel
eco-top-scan-check: eco-base-invalidate
	@$(ROOT)/checks/scan_shift_check btc_top $(ECO_TOP_NETLISTS) $(ECO_TOP_CHAINS) \
	  --out $(ECO_BUILD)/check_sim/btc_top/scan_shift
eco-top-scan-check-bad: eco-base-invalidate
	@$(ROOT)/checks/scan_shift_check_bad btc_top $(ECO_TOP_NETLISTS) $(ECO_TOP_CHAINS) \
	  --work $(ECO_BUILD)/check_sim/bad/btc_top

eco-channel-reset-check: eco-base-invalidate
	@$(ROOT)/checks/reset_state_check btc_channel $(ECO_CHANNEL)/final.v \
	  --out $(ECO_BUILD)/check_sim/btc_channel/reset_state
eco-channel-reset-check-bad: eco-base-invalidate
	@$(ROOT)/checks/reset_state_check_bad btc_channel $(ECO_CHANNEL)/final.v \
	  --work $(ECO_BUILD)/check_sim/bad/btc_channel
eco-top-reset-check: eco-base-invalidate
	@$(ROOT)/checks/reset_state_check btc_top $(ECO_TOP_NETLISTS) --out $(ECO_BUILD)/check_sim/btc_top/reset_state
eco-top-reset-check-bad: eco-base-invalidate
	@$(ROOT)/checks/reset_state_check_bad btc_top $(ECO_TOP_NETLISTS) --work $(ECO_BUILD)/check_sim/bad/btc_top

# The changed top's DRC markers, from its last sign-off run
eco-drc-markers-check:
	@$(ROOT)/checks/drc_markers_check $(ECO_SIGNOFF_TOP)/drc $(ECO_TOP)/final.def $(ECO_CHANNEL)/final.def
eco-drc-markers-check-bad:
	@BAD_WORK_DIR=$(ECO_BUILD)/drc_markers_check_bad $(ROOT)/checks/drc_markers_check_bad \
	  $(ECO_SIGNOFF_TOP)/drc $(ECO_TOP)/final.def $(ECO_CHANNEL)/final.def

# Timing and clock trees across the changed hierarchy, from both levels'
# sign-off runs of the change
# Both checks share one set of flat sessions, which the second reuses.
ECO_FLAT = --top-dir $(ECO_SIGNOFF_TOP) --block-dir $(ECO_SIGNOFF_CHANNEL)
eco-flat-timing:
	@$(ROOT)/checks/flat_timing $(ECO_FLAT) --work $(ECO_BUILD)/check_timing/flat --threads 3
eco-flat-timing-bad:
	@BAD_WORK=$(ECO_BUILD)/check_timing/flat_timing_bad $(ROOT)/checks/flat_timing_bad $(ECO_FLAT) --threads 1
eco-clock-tree-check:
	@$(ROOT)/checks/clock_tree_check $(ECO_FLAT) --work $(ECO_BUILD)/check_timing/flat --threads 3
eco-clock-tree-check-bad:
	@BAD_WORK=$(ECO_BUILD)/check_timing/clock_tree_check_bad $(ROOT)/checks/clock_tree_check_bad $(ECO_FLAT) --threads 1

ifneq ($(LEVEL),)
FROZEN_DIR = $(ROOT)/build/$(LEVEL)
ECO_LATE_INPUTS = $(LATE_INPUTS) $(ECO_FOLDER)/layout.tcl $(ECO_FOLDER)/target.tcl $(ECO_FOLDER)/registers.tcl
export ECO_DIR = $(RESULTS_DIR)
export ECO_START_ODB = $(FROZEN_DIR)/final.odb
export ECO_CHAINS = $(FROZEN_DIR)/scan/chains.txt
export ECO_OLD_GATE = u_pipeline.u_base_gate.u_icg
export ECO_NEW_GATE = u_pipeline.u_base_take_gate.u_icg

.PHONY: eco-channel eco-top
eco-channel:
	@mkdir -p $(RESULTS_DIR)
	@$(STAGE) synth $(RESULTS_DIR)/synth.stamp $(RESULTS_DIR)/synth.v \
	  --in $(RTL_FILES) $(SDC_INPUTS) $(SYNTH_SCRIPTS) $(STAGE) \
	  -- $(SYNTH)
	@grep -E '^(cells|registers|area|worst slack)' $(RESULTS_DIR)/synth_results.txt | sed 's/^/   /'
	@$(STAGE) frozen_registers $(RESULTS_DIR)/registers.stamp $(RESULTS_DIR)/frozen_registers.tcl \
	  --in $(FROZEN_DIR)/final.stamp $(ECO_FOLDER)/registers.tcl $(COMMON_INPUTS) \
	  -- $(PNR) $(ECO_FOLDER)/registers.tcl
	@$(STAGE) target $(RESULTS_DIR)/target.stamp $(RESULTS_DIR)/target.v \
	  --in $(RESULTS_DIR)/synth.stamp $(RESULTS_DIR)/registers.stamp $(FROZEN_DIR)/final.stamp \
	    $(ECO_FOLDER)/target.tcl $(COMMON_INPUTS) \
	  -- $(PNR) $(ECO_FOLDER)/target.tcl
	@$(STAGE) start $(RESULTS_DIR)/start.stamp $(RESULTS_DIR)/start.odb \
	  --in $(FROZEN_DIR)/final.stamp \
	  -- cp $(FROZEN_DIR)/final.odb $(RESULTS_DIR)/start.odb
	@$(STAGE) final $(RESULTS_DIR)/final.stamp $(RESULTS_DIR)/final.odb \
	  --in $(RESULTS_DIR)/target.stamp $(RESULTS_DIR)/start.stamp $(ECO_LATE_INPUTS) \
	  -- $(PNR_ROUTE) $(ECO_FOLDER)/layout.tcl
	@sed 's/^/   /' $(RESULTS_DIR)/reports/change.rpt
	@$(STAGE) gds $(RESULTS_DIR)/gds.stamp $(RESULTS_DIR)/final.gds \
	  --in $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/gds.py $(LAYOUT_TECH) $(GDS_CELLS) \
	  --var 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)' \
	  -- klayout -zz -r $(FLOW_DIR)/gds.py -rd design=$(DESIGN) -rd def_file=$(RESULTS_DIR)/final.def \
	    -rd tech=$(LAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd cells="$(GDS_CELLS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$(RESULTS_DIR)/final.gds
	@for corner in $(CORNERS); do \
	  ABSTRACT_CORNER=$$corner $(STAGE) abstract_$$corner $(RESULTS_DIR)/abstract_$$corner.stamp \
	    $(RESULTS_DIR)/abstract/$(DESIGN)_$$corner.lib \
	    --in $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/abstract.tcl $(COMMON_INPUTS) \
	    --var corner=$$corner ABSTRACT_STAGE=final VIEWS_SDC=$(VIEWS_SDC) \
	    -- $(PNR) $(FLOW_DIR)/abstract.tcl || exit 1; \
	done

# The top's layout is the frozen one, with the changed partition's GDS merged
# Its database, DEF, netlist and chain order are copied into the ECO's folder
# beside the merged GDS, so that the folder holds the whole changed top.
eco-top:
	@mkdir -p $(RESULTS_DIR)
	@$(STAGE) def $(RESULTS_DIR)/def.stamp $(RESULTS_DIR)/final.def \
	  --in $(FROZEN_DIR)/final.stamp \
	  -- cp $(FROZEN_DIR)/final.def $(RESULTS_DIR)/final.def
	@$(STAGE) final $(RESULTS_DIR)/final.stamp $(RESULTS_DIR)/final.odb \
	  --in $(FROZEN_DIR)/final.stamp \
	  -- bash -c 'mkdir -p $(RESULTS_DIR)/scan && cp $(FROZEN_DIR)/final.odb $(FROZEN_DIR)/final.v $(RESULTS_DIR)/ \
	    && cp $(FROZEN_DIR)/scan/chains.txt $(RESULTS_DIR)/scan/'
	@$(STAGE) gds $(RESULTS_DIR)/gds.stamp $(RESULTS_DIR)/final.gds \
	  --in $(RESULTS_DIR)/def.stamp $(FLOW_DIR)/gds.py $(LAYOUT_TECH) $(ECO_CHANNEL)/gds.stamp \
	  --var 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)' \
	  -- klayout -zz -r $(FLOW_DIR)/gds.py -rd design=$(DESIGN) -rd def_file=$(RESULTS_DIR)/final.def \
	    -rd tech=$(LAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" \
	    -rd cells="$(filter-out $(ROOT)/build/btc_channel/final.gds,$(GDS_CELLS)) $(ECO_CHANNEL)/final.gds" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$(RESULTS_DIR)/final.gds

# Layout check of a changed level, against the frozen placement
eco-level-layout-check:
	@echo "== layout_check: $(RESULTS_DIR)/final.def"
	@$(ROOT)/checks/floorplan_check --placed $(FROZEN_DIR)/place.def $(RESULTS_DIR)/final.def

eco-level-layout-check-bad:
	@echo "== layout_check_bad: $(RESULTS_DIR)/final.def"
	@$(ROOT)/checks/floorplan_check_bad --placed $(FROZEN_DIR)/place.def $(RESULTS_DIR)/final.def
endif

# Spare cells of the changed layouts, which must be the frozen layouts' own
# in the same places
.PHONY: eco-spare-check eco-spare-check-bad
ECO_SPARES_CHANNEL = SPARE_PLACE_DEF=$(ROOT)/build/btc_channel/place.def SPARE_SAME_AS=$(ROOT)/build/btc_channel/final.def
ECO_SPARES_TOP = SPARE_PLACE_DEF=$(ROOT)/build/btc_top/place.def SPARE_SAME_AS=$(ROOT)/build/btc_top/final.def
eco-spare-check: eco-base-invalidate
	@$(ECO_CHANNEL_MAKE) $(ECO_SPARES_CHANNEL) level-spare-check-only
	@$(ECO_TOP_MAKE) $(ECO_SPARES_TOP) level-spare-check-only
eco-spare-check-bad: eco-base-invalidate
	@$(ECO_CHANNEL_MAKE) $(ECO_SPARES_CHANNEL) level-spare-check-bad-only
	@$(ECO_TOP_MAKE) $(ECO_SPARES_TOP) level-spare-check-bad-only
