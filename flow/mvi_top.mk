mvi_top_SDC_FLOW := constraints/mvi_top/flow.sdc
mvi_top_SDC_MODES := func shift capture
mvi_top_CLOCK_PERIOD_PS := 8459.5
mvi_top_BLACKBOXES := mvi_region
mvi_top_SYNC_MODULES := sync_cell reset_sync
