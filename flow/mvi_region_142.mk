# The partition at the 141.85 MHz grade, the one that make builds: the
# partition's settings with the grade's core period.
mvi_region_142_DESIGN := mvi_region
mvi_region_142_SDC_FLOW := $(mvi_region_SDC_FLOW)
mvi_region_142_SDC_MODES := $(mvi_region_SDC_MODES)
mvi_region_142_CLOCK_PERIOD_PS := 7049.6
mvi_region_142_BLACKBOXES := $(mvi_region_BLACKBOXES)
mvi_region_142_SYNC_MODULES := $(mvi_region_SYNC_MODULES)
mvi_region_142_PLACE_DENSITY := $(mvi_region_PLACE_DENSITY)
mvi_region_142_TIMING_DRIVEN := $(mvi_region_TIMING_DRIVEN)

# The SRAM's read access fills the grade's period, so the macros are clocked
# ahead of their read registers at the clock tree stage.
build/mvi_region_142/8_cts.odb: export MACRO_CLOCK_LEAD := 1
