# Hand-off views

# make views builds the views of the design that is handed off, the set-base
# ECO's, under build/base_invalidate/LEVEL/views/ (eco.mk). make frozen-views
# builds those of the frozen layouts under build/LEVEL/views/. Each level
# writes:
#   DESIGN.gds                    layout, the top's with its partitions merged
#   DESIGN.lef                    abstract
#   DESIGN.v                      routed netlist
#   DESIGN_CORNER.spef            parasitics, one file per corner of CORNERS
#   DESIGN_MODE_CORNER.lib        timing model of one mode at one corner
#   MODE_CORNER.sdc               constraints of one mode, resolved on the final layout at one corner
#   DESIGN.pins                   pin order along each edge
VIEWS_MODES = func_full func_reduced scan_shift

# Extraction of the hand-off parasitics
# OpenROAD's extraction, from the final DEF, is the one that sign-off reads.
VIEWS_EXTRACT = openroad -threads $(THREADS) -no_splash -exit

.PHONY: frozen-views
frozen-views: channel-views top-views

ifneq ($(LEVEL),)
VIEWS_DIR = $(RESULTS_DIR)/views
VIEWS_STAMPS = $(VIEWS_DIR)/stamps
VIEWS_INPUTS = $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/common.tcl $(STAGE) $(SDC_INPUTS) $(PARTITION_INPUTS)
PARTITION_DEFS = $(foreach master,$(PARTITION_MASTERS),$(master)=$(ROOT)/build/$(master)/final.def)
# The stage that makes the level's final layout; empty where another target
# has made it, as for an ECO's layout
VIEWS_AFTER = level-final

.PHONY: level-views
level-views: $(VIEWS_AFTER)
	@mkdir -p $(VIEWS_STAMPS)
	@$(STAGE) views_gds $(VIEWS_STAMPS)/gds.stamp $(VIEWS_DIR)/$(DESIGN).gds \
	  --in $(RESULTS_DIR)/final.gds \
	  -- cp $(RESULTS_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	@$(STAGE) views_netlist $(VIEWS_STAMPS)/netlist.stamp $(VIEWS_DIR)/$(DESIGN).v \
	  --in $(RESULTS_DIR)/final.v \
	  -- cp $(RESULTS_DIR)/final.v $(VIEWS_DIR)/$(DESIGN).v
	@$(STAGE) views_lef $(VIEWS_STAMPS)/lef.stamp $(VIEWS_DIR)/$(DESIGN).lef \
	  --in $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/views/lef.tcl \
	  -- $(PNR) $(FLOW_DIR)/views/lef.tcl
	@$(STAGE) views_pins $(VIEWS_STAMPS)/pins.stamp $(VIEWS_DIR)/$(DESIGN).pins \
	  --in $(RESULTS_DIR)/final.def $(FLOW_DIR)/views/pin_order.py \
	    $(foreach item,$(PARTITION_DEFS),$(lastword $(subst =, ,$(item)))) \
	  -- python3 $(FLOW_DIR)/views/pin_order.py $(RESULTS_DIR)/final.def $(DESIGN) $(VIEWS_DIR)/$(DESIGN).pins \
	    $(foreach item,$(PARTITION_DEFS),--partition $(item))
	@for corner in $(CORNERS); do \
	  VIEWS_CORNER=$$corner $(STAGE) views_spef_$$corner $(VIEWS_STAMPS)/spef_$$corner.stamp \
	    $(VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	    --in $(RESULTS_DIR)/final.stamp $(FLOW_DIR)/views/spef.tcl $(PARTITION_INPUTS) \
	    --var corner=$$corner \
	    -- $(VIEWS_EXTRACT) $(FLOW_DIR)/views/spef.tcl || exit 1; \
	done
	@for mode in $(VIEWS_MODES); do \
	  for corner in $(CORNERS); do \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(STAGE) views_sdc_$${mode}_$$corner \
	      $(VIEWS_STAMPS)/sdc_$${mode}_$$corner.stamp $(VIEWS_DIR)/$${mode}_$$corner.sdc \
	      --in $(VIEWS_INPUTS) $(FLOW_DIR)/views/sdc.tcl /opt/signoff/sdc.tcl \
	      --var mode=$$mode corner=$$corner \
	      -- $(PNR) $(FLOW_DIR)/views/sdc.tcl || exit 1; \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(STAGE) views_lib_$${mode}_$$corner \
	      $(VIEWS_STAMPS)/lib_$${mode}_$$corner.stamp $(VIEWS_DIR)/$(DESIGN)_$${mode}_$$corner.lib \
	      --in $(VIEWS_INPUTS) $(FLOW_DIR)/views/model.tcl /opt/signoff/sdc.tcl \
	      --var mode=$$mode corner=$$corner \
	      -- $(PNR) $(FLOW_DIR)/views/model.tcl || exit 1; \
	  done; \
	done
	@echo "== views: $(VIEWS_DIR)"
endif
