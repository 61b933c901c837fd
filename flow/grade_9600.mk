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
