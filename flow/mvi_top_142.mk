# The top at the 141.85 MHz grade, the one that make builds: the top's
# settings with the grade's core period. Its rules are in flow/mvi_top.mk.
mvi_top_142_DESIGN := mvi_top
mvi_top_142_SDC_FLOW := $(mvi_top_SDC_FLOW)
mvi_top_142_SDC_MODES := $(mvi_top_SDC_MODES)
mvi_top_142_CLOCK_PERIOD_PS := 7049.6
mvi_top_142_BLACKBOXES := $(mvi_top_BLACKBOXES)
mvi_top_142_SYNC_MODULES := $(mvi_top_SYNC_MODULES)
mvi_top_142_PLACE_DENSITY := $(mvi_top_PLACE_DENSITY)
mvi_top_142_TIMING_DRIVEN := $(mvi_top_TIMING_DRIVEN)
