# Orihuela-BTC implementation flow

SHELL := /bin/bash
ROOT := $(CURDIR)
export FLOW_DIR := $(ROOT)/flow
export TOOLS_DIR := $(ROOT)/tools
export FLOW_HOME ?= /opt/orfs/flow

include $(TOOLS_DIR)/tools.mk
include $(FLOW_DIR)/asap7.cfg
export THREADS

STAGE = $(FLOW_DIR)/stage.sh

.PHONY: all synth floorplan place abstract equivalence check-floorplan unit-cells ci test readme-picture
.DEFAULT_GOAL := all

# Protocol models, outside CI (they need the rumur package)
include model/model.mk

# Proofs that some of the top's surviving mutants change no output
include formal/formal.mk
all: top-place

# The tests that CI runs
test:
	@$(ROOT)/checks/run_tests

ci: test

# Both levels from the RTL to GDS, the sign-off command on each, and the
# project's own checks
.PHONY: signoff flat-timing flat-timing-bad clock-tree-check clock-tree-check-bad
signoff:
	@$(ROOT)/checks/run_signoff

# Timing across the hierarchy, on the netlists and parasitics of both levels'
# sign-off runs, with a broken copy each that must fail
flat-timing:
	@$(ROOT)/checks/flat_timing --threads 3

flat-timing-bad:
	@$(ROOT)/checks/flat_timing_bad --threads 1

clock-tree-check:
	@$(ROOT)/checks/clock_tree_check --threads 3

clock-tree-check-bad:
	@$(ROOT)/checks/clock_tree_check_bad --threads 1

# Throughput of the top testbench's workload in longer and later windows,
# outside CI
.PHONY: throughput-window
throughput-window:
	@$(ROOT)/checks/throughput_window

# Phases of the channel clock switch at both grades' full rate, over every
# phase of its sources and with ch_rst_n across each switch, with broken
# copies of the switch that must fail
.PHONY: clock-switch-check clock-switch-check-bad
clock-switch-check: grade-9600-rtl
	@$(ROOT)/checks/clock_switch_check --rtl rtl --out build/check_sim/clock_switch \
	  --hi-ps 937.5 --lo-ps 1250 --threads 2
	@$(ROOT)/checks/clock_switch_check --rtl build/grade_9600/rtl --out build/grade_9600/check_sim/clock_switch \
	  --hi-ps 833.3 --lo-ps 1250 --threads 2

clock-switch-check-bad: grade-9600-rtl
	@$(ROOT)/checks/clock_switch_check_bad --rtl rtl --out build/check_sim/clock_switch_bad \
	  --hi-ps 937.5 --lo-ps 1250 --threads 2
	@$(ROOT)/checks/clock_switch_check_bad --rtl build/grade_9600/rtl \
	  --out build/grade_9600/check_sim/clock_switch_bad --hi-ps 833.3 --lo-ps 1250 --threads 2

# Cells that the layout adds at both levels, and the layout targets across
# them, from the levels' last sign-off runs and the clock tree check
# Spare cells of both levels
.PHONY: spare-check spare-check-bad
spare-check: channel-spare-check top-spare-check
spare-check-bad: channel-spare-check-bad top-spare-check-bad

.PHONY: layout-cells layout-targets layout-targets-bad
layout-cells: channel-layout-cells top-layout-cells

layout-targets: layout-cells
	@$(ROOT)/checks/layout_targets

layout-targets-bad:
	@$(ROOT)/checks/layout_targets_bad

# The top's DRC markers against the outlines of the SRAMs nested in the
# partitions, from the top's last sign-off run
.PHONY: drc-markers-check drc-markers-check-bad
drc-markers-check:
	@$(ROOT)/checks/drc_markers_check

drc-markers-check-bad:
	@$(ROOT)/checks/drc_markers_check_bad

# Outline, pins and top floorplan of the LPDDR5X-9600 layouts against the
# release 1.1 layouts of each level
# The layouts are built by the grade-9600 targets, which these never run.
GRADE_9600_LEVELS = btc_channel btc_top
.PHONY: grade-9600-outline-check grade-9600-outline-check-bad
grade-9600-outline-check:
	@status=0; for level in $(GRADE_9600_LEVELS); do \
	  $(ROOT)/checks/outline_check --level $$level --reference $(ROOT)/build/$$level/final.def \
	    --layout $(ROOT)/build/grade_9600/$$level/final.def || status=1; \
	done; exit $$status

grade-9600-outline-check-bad:
	@status=0; for level in $(GRADE_9600_LEVELS); do \
	  $(ROOT)/checks/outline_check_bad --reference $(ROOT)/build/$$level/final.def \
	    --layout $(ROOT)/build/grade_9600/$$level/final.def \
	    --work $(ROOT)/build/grade_9600/outline_check_bad/$$level || status=1; \
	done; exit $$status

# Pictures of both levels' spare cells for the Design plan
.PHONY: spare-pictures
spare-pictures: top-final
	@$(MAKE) --no-print-directory LEVEL=btc_channel SPARE_PICTURE=$(ROOT)/doc/images/btc_channel_spares.png \
	  SPARE_PICTURE_SCALE=0.1 level-spare-picture
	@$(MAKE) --no-print-directory LEVEL=btc_top SPARE_PICTURE=$(ROOT)/doc/images/btc_top_spares.png \
	  SPARE_PICTURE_SCALE=0.5 level-spare-picture

# Small pictures of both routed levels for the README
readme-picture: top-final
	@mkdir -p $(ROOT)/doc/images
	@$(MAKE) --no-print-directory LEVEL=btc_top IMAGE_STAGE=final IMAGE_RESOLUTION=0.5 \
	  IMAGE_FILE=$(ROOT)/doc/images/btc_top_final.png level-picture
	@$(MAKE) --no-print-directory LEVEL=btc_channel IMAGE_STAGE=final IMAGE_RESOLUTION=0.2 \
	  IMAGE_FILE=$(ROOT)/doc/images/btc_channel_final.png level-picture

synth: channel-synth top-synth
floorplan: channel-floorplan top-floorplan
place: channel-place top-place
abstract: channel-abstract
equivalence: channel-equivalence
check-floorplan: channel-check-floorplan top-check-floorplan
unit-cells: channel-unit-cells top-unit-cells

# Level targets
# channel-STAGE and top-STAGE run one level's stage in a make of its own,
# where that level's settings are read.
channel-%:
	@$(MAKE) --no-print-directory LEVEL=btc_channel level-$*

top-%: channel-abstract
	@$(MAKE) --no-print-directory LEVEL=btc_top level-$*

ifneq ($(LEVEL),)
include $(FLOW_DIR)/$(LEVEL).cfg
# A speed grade other than the base one changes some settings of each level
SPEED_GRADE ?=
export SPEED_GRADE
ifneq ($(SPEED_GRADE),)
include $(FLOW_DIR)/$(LEVEL)_$(SPEED_GRADE).cfg
endif

export DESIGN
export RESULTS_DIR = $(ROOT)/build/$(LEVEL)
IMAGE_STAGE ?= place
export SDC_FILE = $(ROOT)/sdc/$(LEVEL)/flow.sdc
export RTL_FILES = $(foreach folder,$(RTL_FOLDERS),$(sort $(wildcard $(ROOT)/rtl/$(folder)/*.sv)))

PNR_STAGE = $(PNR) $(FLOW_DIR)/$(1).tcl

# Each stage is hashed with its scripts and every setting that they read
PARTITION_INPUTS = $(foreach master,$(PARTITION_MASTERS),$(PARTITION_VIEWS)/$(master).lef \
  $(foreach corner,$(CORNERS),$(PARTITION_VIEWS)/$(master)_$(corner).lib))
SDC_INPUTS = $(sort $(wildcard $(dir $(SDC_FILE))*.sdc))
COMMON_INPUTS = $(FLOW_DIR)/common.tcl $(STAGE) $(SDC_INPUTS) $(PNR_SETTINGS_TCL)

.PHONY: level-synth level-floorplan level-pdn level-scan level-place level-image \
  level-abstract level-equivalence level-unit-cells level-check-floorplan level-check-floorplan-bad

level-synth:
	@mkdir -p $(RESULTS_DIR)
	@$(STAGE) synth $(RESULTS_DIR)/synth.stamp $(RESULTS_DIR)/synth.v \
	  --in $(RTL_FILES) $(SDC_INPUTS) $(SYNTH_SCRIPTS) $(STAGE) $(PARTITION_INPUTS) \
	  -- $(SYNTH)
	@grep -E '^(cells|registers|area|worst slack)' $(RESULTS_DIR)/synth_results.txt | sed 's/^/   /'

level-floorplan: level-synth
	@$(STAGE) floorplan $(RESULTS_DIR)/floorplan.stamp $(RESULTS_DIR)/floorplan.odb \
	  --in $(RESULTS_DIR)/synth.stamp $(FLOW_DIR)/floorplan.tcl $(FLOORPLAN_MACROS_TCL) $(COMMON_INPUTS) \
	    $(PARTITION_INPUTS) \
	  -- $(call PNR_STAGE,floorplan)

level-pdn: level-floorplan
	@$(STAGE) pdn $(RESULTS_DIR)/pdn.stamp $(RESULTS_DIR)/pdn.odb \
	  --in $(RESULTS_DIR)/floorplan.stamp $(FLOW_DIR)/pdn.tcl $(COMMON_INPUTS) \
	  -- $(call PNR_STAGE,pdn)

level-scan: level-pdn
	@$(STAGE) scan_swap $(RESULTS_DIR)/scan_swap.stamp $(RESULTS_DIR)/scan_swap.odb \
	  --in $(RESULTS_DIR)/pdn.stamp $(FLOW_DIR)/scan_swap.tcl $(COMMON_INPUTS) \
	  -- $(call PNR_STAGE,scan_swap)

level-place: level-scan
	@$(STAGE) place $(RESULTS_DIR)/place.stamp $(RESULTS_DIR)/place.def \
	  --in $(RESULTS_DIR)/scan_swap.stamp $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl \
	    $(COMMON_INPUTS) \
	  -- $(call PNR_STAGE,place)

# The constraint check after placement on broken copies, which must each fail
.PHONY: level-constraint-check-bad
level-constraint-check-bad: level-place
	@$(PNR) $(FLOW_DIR)/constraint_check_bad.tcl

level-image: level-place
	@$(STAGE) image $(RESULTS_DIR)/image.stamp $(RESULTS_DIR)/place.png \
	  --in $(RESULTS_DIR)/place.stamp $(FLOW_DIR)/image.tcl \
	  -- env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/image.tcl

# Any script in a session with this level's settings, outside the stamps
level-script:
	@$(PNR) $(SCRIPT)

# Picture of any saved stage, outside the stamps
level-picture:
	@IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_FILE=$(IMAGE_FILE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/image.tcl

# One session for each corner, so that no view takes another corner's delays
# The views come from the routed partition. ABSTRACT_STAGE=place gives early
# views from the placed one, on which the top can be placed before the
# partition is routed.
ABSTRACT_STAGE ?= final
export ABSTRACT_STAGE
level-abstract: level-$(ABSTRACT_STAGE)
	@for corner in $(CORNERS); do \
	  ABSTRACT_CORNER=$$corner $(STAGE) abstract_$$corner $(RESULTS_DIR)/abstract_$$corner.stamp \
	    $(RESULTS_DIR)/abstract/$(DESIGN)_$$corner.lib \
	    --in $(RESULTS_DIR)/$(ABSTRACT_STAGE).stamp $(FLOW_DIR)/abstract.tcl $(COMMON_INPUTS) \
	    --var corner=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEWS_SDC=$(VIEWS_SDC) \
	    -- $(PNR) $(FLOW_DIR)/abstract.tcl || exit 1; \
	done

# Cells of each unit, from a synthesis run with the units kept as modules
level-unit-cells:
	@mkdir -p $(RESULTS_DIR)
	@$(UNIT_CELLS)
	@cat $(RESULTS_DIR)/units/units.txt

level-equivalence: level-place
	@$(STAGE) equivalence $(RESULTS_DIR)/equivalence.stamp $(RESULTS_DIR)/equivalence/result.txt \
	  --in $(RESULTS_DIR)/place.stamp $(EQUIV_SCRIPTS) $(STAGE) \
	  --var EQUIV_CLOCKS=$(EQUIV_CLOCKS) SYNTH_PARAMETERS=$(SYNTH_PARAMETERS) \
	  -- $(EQUIV)

level-check-floorplan: level-place
	@echo "== check_floorplan: $(RESULTS_DIR)/place.def"
	@$(ROOT)/checks/floorplan_check $(RESULTS_DIR)/place.def

# The same check on a copy with a pin moved, which must fail
level-check-floorplan-bad: level-place
	@echo "== check_floorplan_bad: $(RESULTS_DIR)/place.def"
	@$(ROOT)/checks/floorplan_check_bad $(RESULTS_DIR)/place.def

# Own checks on the routed level
.PHONY: level-scan-check level-scan-check-bad level-reset-check level-reset-check-bad \
  level-layout-check level-layout-check-bad

level-layout-check: level-final
	@echo "== layout_check: $(RESULTS_DIR)/final.def"
	@$(ROOT)/checks/floorplan_check --placed $(RESULTS_DIR)/place.def $(RESULTS_DIR)/final.def

# The same check on broken copies of the routed layout, which must each fail
level-layout-check-bad: level-final
	@echo "== layout_check_bad: $(RESULTS_DIR)/final.def"
	@$(ROOT)/checks/floorplan_check_bad --placed $(RESULTS_DIR)/place.def $(RESULTS_DIR)/final.def

level-scan-check: level-final
	@echo "== scan_shift_check: $(RESULTS_DIR)/final.v"
	@$(ROOT)/checks/scan_shift_check $(DESIGN)

level-scan-check-bad: level-final
	@echo "== scan_shift_check_bad: $(RESULTS_DIR)/final.v"
	@$(ROOT)/checks/scan_shift_check_bad $(DESIGN)

level-reset-check: level-final
	@echo "== reset_state_check: $(RESULTS_DIR)/final.v"
	@$(ROOT)/checks/reset_state_check $(DESIGN)

level-reset-check-bad: level-final
	@echo "== reset_state_check_bad: $(RESULTS_DIR)/final.v"
	@$(ROOT)/checks/reset_state_check_bad $(DESIGN)

# Clock tree, routing, ECO and final layout
.PHONY: level-cts level-route level-eco level-final

ROUTE_STAGE = $(PNR_ROUTE) $(FLOW_DIR)/$(1).tcl
LATE_INPUTS = $(COMMON_INPUTS) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/routing_checks.tcl

level-cts: level-place
	@$(STAGE) cts $(RESULTS_DIR)/cts.stamp $(RESULTS_DIR)/cts.odb \
	  --in $(RESULTS_DIR)/place.stamp $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_order.tcl $(LATE_INPUTS) \
	  -- $(call ROUTE_STAGE,cts)
	@grep -h -E '^cts \w+:' $(RESULTS_DIR)/reports/cts.rpt | sed 's/^/   /'

level-route: level-cts
	@$(STAGE) route $(RESULTS_DIR)/route.stamp $(RESULTS_DIR)/route.odb \
	  --in $(RESULTS_DIR)/cts.stamp $(FLOW_DIR)/route.tcl $(LATE_INPUTS) \
	  -- $(call ROUTE_STAGE,route)
	@grep -h -E '^route \w+:' $(RESULTS_DIR)/reports/route.rpt | sed 's/^/   /'

# Late fixes on the routed layout, with a database of their own
level-eco: level-route
	@$(STAGE) eco $(RESULTS_DIR)/eco.stamp $(RESULTS_DIR)/eco.odb \
	  --in $(RESULTS_DIR)/route.stamp $(FLOW_DIR)/eco.tcl $(LATE_INPUTS) \
	  -- $(call ROUTE_STAGE,eco)
	@grep -h -E '^eco \w+:' $(RESULTS_DIR)/reports/eco.rpt | sed 's/^/   /'

# Return logic cells with slack to slower, less leaky twins, where a level
# sets LEAKAGE_RECOVERY
LEAKAGE_RECOVERY ?= 0
ifeq ($(LEAKAGE_RECOVERY),1)
export FINAL_SOURCE_STAGE = leakage
else
export FINAL_SOURCE_STAGE = eco
endif
.PHONY: level-leakage
level-leakage: level-eco
	@$(STAGE) leakage $(RESULTS_DIR)/leakage.stamp $(RESULTS_DIR)/leakage.odb \
	  --in $(RESULTS_DIR)/eco.stamp $(FLOW_DIR)/leakage_recovery.tcl $(LATE_INPUTS) \
	  -- $(call ROUTE_STAGE,leakage_recovery)
	@grep -h -E '^leakage \w+:' $(RESULTS_DIR)/reports/leakage.rpt | sed 's/^/   /'
	@sed -n '1,3p' $(RESULTS_DIR)/reports/leakage_recovery.rpt | sed 's/^/   /'

# The GDS holds the kit's cell layouts, and the SRAM cells stay empty because
# the kit gives them LEF views only
level-final: level-$(FINAL_SOURCE_STAGE)
	@$(STAGE) final $(RESULTS_DIR)/final.stamp $(RESULTS_DIR)/final.odb \
	  --in $(RESULTS_DIR)/$(FINAL_SOURCE_STAGE).stamp $(FLOW_DIR)/finish.tcl $(LATE_INPUTS) \
	  -- $(call ROUTE_STAGE,finish)
	@$(STAGE) gds $(RESULTS_DIR)/gds.stamp $(RESULTS_DIR)/final.gds \
	  --in $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/gds.py $(LAYOUT_TECH) $(GDS_CELLS) \
	  --var 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)' \
	  -- klayout -zz -r $(FLOW_DIR)/gds.py -rd design=$(DESIGN) -rd def_file=$(RESULTS_DIR)/final.def \
	    -rd tech=$(LAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd cells="$(GDS_CELLS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$(RESULTS_DIR)/final.gds
	@IMAGE_STAGE=final $(STAGE) final_image $(RESULTS_DIR)/final_image.stamp $(RESULTS_DIR)/final.png \
	  --in $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/image.tcl \
	  -- env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/image.tcl
	@for mode in $(CLOCK_REPORT_MODES); do \
	  CLOCK_REPORT_MODE=$$mode $(STAGE) clocks_$$mode $(RESULTS_DIR)/clocks_$$mode.stamp \
	    $(RESULTS_DIR)/reports/final_$${mode}_clocks.rpt \
	    --in $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/clock_report.tcl $(LATE_INPUTS) \
	    -- $(call ROUTE_STAGE,clock_report) || exit 1; \
	done
	@grep -h -E '^final \w+:' $(RESULTS_DIR)/reports/final.rpt | sed 's/^/   /'

# Room for a spare fix by register group, and the spare cells' check with
# its broken copies
.PHONY: level-spare-room level-spare-check level-spare-check-bad
level-spare-room: level-final
	@$(STAGE) spare_room $(RESULTS_DIR)/spare_room.stamp $(RESULTS_DIR)/reports/spare_room.tsv \
	  --in $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/spare_room.tcl $(LATE_INPUTS) \
	  -- $(call ROUTE_STAGE,spare_room)
	@tail -n 1 $(RESULTS_DIR)/logs/spare_room.log | sed 's/^/   /'

SPARE_PLACE_DEF ?= $(RESULTS_DIR)/place.def
SPARE_SAME_AS ?=
SPARE_ARGUMENTS = --level $(DESIGN) --def $(RESULTS_DIR)/final.def --place-def $(SPARE_PLACE_DEF) \
  --lef $(SC_LEF) --cells "$(SPARE_CELLS)" --ties-per-level $(SPARE_TIES_PER_LEVEL) --clusters $(shell expr $(SPARE_CLUSTERS) + $(SPARE_FOCUS_CLUSTERS)) \
  --chains $(RESULTS_DIR)/scan/chains.txt --room $(RESULTS_DIR)/reports/spare_room.tsv \
  --room-registers $(RESULTS_DIR)/reports/spare_room_registers.tsv \
  $(foreach group,$(SPARE_OUT_OF_REACH),--out-of-reach '$(group)') $(if $(SPARE_SAME_AS),--same-as $(SPARE_SAME_AS))
SPARE_CHECK = $(ROOT)/checks/spare_check $(SPARE_ARGUMENTS) --out $(RESULTS_DIR)/reports/spare_check.rpt
SPARE_CHECK_BAD = $(ROOT)/checks/spare_check_bad $(SPARE_ARGUMENTS) --out $(RESULTS_DIR)/reports/spare_check.rpt \
  --work $(RESULTS_DIR)/spare_check_bad
level-spare-check: level-spare-room
	@$(SPARE_CHECK)

level-spare-check-bad: level-spare-room
	@$(SPARE_CHECK_BAD)

# Picture of the spare cells among the logic, outside the stamps
SPARE_PICTURE ?= $(RESULTS_DIR)/spares.png
SPARE_PICTURE_SCALE ?= 0.1
level-spare-picture: level-final
	@$(ROOT)/flow/spare_picture.py --def $(RESULTS_DIR)/final.def --lef $(SC_LEF) $(MACRO_LEF) \
	  $(foreach master,$(PARTITION_MASTERS),$(PARTITION_VIEWS)/$(master).lef) \
	  --um-per-pixel $(SPARE_PICTURE_SCALE) --out $(SPARE_PICTURE)

# The same on a layout that a change took over from another flow, whose
# final database is read as it stands
.PHONY: level-spare-check-only level-spare-check-bad-only
level-spare-check-only:
	@$(PNR_ROUTE) $(FLOW_DIR)/spare_room.tcl
	@$(SPARE_CHECK)

level-spare-check-bad-only: level-spare-check-only
	@$(SPARE_CHECK_BAD)

# Hold cells by endpoint group, and the cells that the layout adds by kind
# The power figures come from the level's last sign-off run, where there is one.
.PHONY: level-hold-report level-layout-cells
level-hold-report: level-final
	@HOLD_REPORT_STAGE=final $(STAGE) hold_report $(RESULTS_DIR)/hold_report.stamp \
	  $(RESULTS_DIR)/reports/final_hold_cells.rpt \
	  --in $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/hold_report.tcl $(COMMON_INPUTS) \
	  -- $(PNR) $(FLOW_DIR)/hold_report.tcl
	@tail -n 1 $(RESULTS_DIR)/reports/final_hold_cells.rpt | sed 's/^/   /'

LAYOUT_POWER = $(wildcard $(ROOT)/build/signoff/$(DESIGN)/power/instances.tsv)
LAYOUT_COMPARE =
# Sign-off runs (LABEL=FOLDER, this layout's first) whose standard cells'
# leakage is reported at FF and SS, beside the sign-off power's TT
LAYOUT_LEAKAGE =
level-layout-cells: level-hold-report
	@$(ROOT)/checks/layout_cells --level $(DESIGN) --def $(RESULTS_DIR)/final.def \
	  --synth $(RESULTS_DIR)/synth.v --lef $(SC_LEF) --hold $(RESULTS_DIR)/reports/final_hold_cells.rpt \
	  $(if $(LAYOUT_POWER),--power $(LAYOUT_POWER)) $(foreach item,$(LAYOUT_COMPARE),--compare $(item)) \
	  $(if $(LAYOUT_LEAKAGE),--leakage-corner FF $(LIB_FF) --leakage-corner SS $(LIB_SS)) \
	  $(foreach item,$(LAYOUT_LEAKAGE),--leakage-run $(item)) \
	  --out $(RESULTS_DIR)/reports/layout_cells.rpt

endif

# Hand-off views of both levels
include $(FLOW_DIR)/views.mk

# Set-base invalidation, an ECO on the frozen layouts
include $(ROOT)/eco/base_invalidate/eco.mk

# LPDDR5X-9600 speed grade, a new layout of both levels
include $(FLOW_DIR)/grade_9600.mk

# Read the views back and time the top on the partition's per-mode models,
# those of the design handed off (the set-base ECO's) and those of the frozen
# layouts
HANDOFF_REPORT = --report build/signoff/btc_top_base_invalidate/report.json \
  --top-def build/base_invalidate/btc_top/final.def
HANDOFF_VIEWS = --top-views build/base_invalidate/btc_top/views \
  --block-views build/base_invalidate/btc_channel/views $(HANDOFF_REPORT)
.PHONY: views-check views-check-bad frozen-views-check frozen-views-check-bad
views-check:
	@$(ROOT)/checks/views_check $(HANDOFF_VIEWS) --work build/base_invalidate/views_check

views-check-bad:
	@VIEWS_TOP=build/base_invalidate/btc_top/views VIEWS_BLOCK=build/base_invalidate/btc_channel/views \
	  BAD_WORK=build/base_invalidate/views_check_bad $(ROOT)/checks/views_check_bad $(HANDOFF_REPORT)

frozen-views-check:
	@$(ROOT)/checks/views_check

frozen-views-check-bad:
	@$(ROOT)/checks/views_check_bad
