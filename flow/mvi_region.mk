mvi_region_SDC_FLOW := constraints/mvi_region/flow.sdc
mvi_region_SDC_MODES := func shift capture
mvi_region_CLOCK_PERIOD_PS := 8459.5
mvi_region_BLACKBOXES :=
mvi_region_SYNC_MODULES := sync_cell reset_sync
mvi_region_PLACE_DENSITY := 0.60
mvi_region_TIMING_DRIVEN := 1
