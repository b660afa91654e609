mvi_top_SDC_FLOW := constraints/mvi_top/flow.sdc
mvi_top_SDC_MODES := func shift capture
mvi_top_CLOCK_PERIOD_PS := 8459.5
mvi_top_BLACKBOXES := mvi_region
mvi_top_SYNC_MODULES := sync_cell reset_sync
mvi_top_PLACE_DENSITY := 0.60
mvi_top_TIMING_DRIVEN := 1

# PARTITION VIEWS
# Until the partition is routed, the top is built on an abstract and a
# timing model written from its placed database. Point these at the
# partition's own views once they exist.
mvi_top_REGION_LEF ?= build/mvi_top/interim/mvi_region.lef
mvi_top_REGION_LIB ?= build/mvi_top/interim/mvi_region_slow.lib

# TOP LAYOUT
.PHONY: top_views top_floorplan top_scan top_pdn top_global_place top_stitch top_place top_report top_picture check-top-layout

top_views: build/mvi_top/interim/mvi_region.lef build/mvi_top/interim/mvi_region_slow.lib
top_floorplan: build/mvi_top/2_floorplan.odb
top_scan: build/mvi_top/3_scan.odb
top_pdn: build/mvi_top/4_pdn.odb
top_global_place: build/mvi_top/5_global_place.odb
top_stitch: build/mvi_top/6_scan_stitch.odb
top_place: build/mvi_top/7_detail_place.odb build/mvi_top/reports/place_timing.txt build/mvi_top/place.png

top_stage = DESIGN=mvi_top BUILD_DIR=build/mvi_top FLOW_DIR=flow THREADS=$(THREADS) \
	REGION_LEF=$(mvi_top_REGION_LEF) REGION_LIB=$(mvi_top_REGION_LIB) FLOW_SDC=$(mvi_top_SDC_FLOW) \
	PLACE_DENSITY=$(mvi_top_PLACE_DENSITY) TIMING_DRIVEN=$(mvi_top_TIMING_DRIVEN) \
	$(OPENROAD) flow/$(1).tcl > build/mvi_top/logs/$(2).log 2>&1 || { tail -20 build/mvi_top/logs/$(2).log; exit 1; }

# Each view is written in a session of its own.
build/mvi_top/interim/mvi_region.lef: build/mvi_region/7_detail_place.odb flow/interim_views.tcl
	@mkdir -p build/mvi_top/interim build/mvi_top/logs
	VIEW=lef PARTITION_ODB=$< $(call top_stage,interim_views,interim_lef)

build/mvi_top/interim/mvi_region_slow.lib: build/mvi_region/7_detail_place.odb flow/interim_views.tcl constraints/mvi_region/func.sdc
	@mkdir -p build/mvi_top/interim build/mvi_top/logs
	VIEW=lib PARTITION_ODB=$< PARTITION_SDC=constraints/mvi_region/func.sdc $(call top_stage,interim_views,interim_lib)

build/mvi_top/2_floorplan.odb: build/mvi_top/synth.v $(mvi_top_REGION_LEF) $(mvi_top_REGION_LIB) flow/top_floorplan.tcl flow/platform.tcl
	$(call top_stage,top_floorplan,2_floorplan)
	@cat build/mvi_top/reports/floorplan.txt

build/mvi_top/3_scan.odb: build/mvi_top/2_floorplan.odb flow/top_scan.tcl flow/platform.tcl
	$(call top_stage,top_scan,3_scan)

build/mvi_top/4_pdn.odb: build/mvi_top/3_scan.odb flow/top_pdn.tcl flow/platform.tcl
	$(call top_stage,top_pdn,4_pdn)
	@cat build/mvi_top/reports/power_sources.txt

build/mvi_top/5_global_place.odb: build/mvi_top/4_pdn.odb flow/top_global_place.tcl flow/platform.tcl $(mvi_top_SDC_FLOW)
	$(call top_stage,top_global_place,5_global_place)

build/mvi_top/6_scan_stitch.odb: build/mvi_top/5_global_place.odb flow/top_scan_stitch.tcl flow/platform.tcl
	$(call top_stage,top_scan_stitch,6_scan_stitch)

build/mvi_top/7_detail_place.odb: build/mvi_top/6_scan_stitch.odb flow/top_detail_place.tcl flow/platform.tcl $(mvi_top_SDC_FLOW)
	$(call top_stage,top_detail_place,7_detail_place)

build/mvi_top/reports/place_timing.txt: build/mvi_top/7_detail_place.odb flow/top_report_place.tcl constraints/mvi_top/func.sdc
	SIGNOFF_SDC=constraints/mvi_top/func.sdc $(call top_stage,top_report_place,report_place)
	@cat build/mvi_top/reports/place_summary.txt

build/mvi_top/place.png: build/mvi_top/7_detail_place.odb flow/top_picture.py
	$(PYTHON_EXE) flow/top_picture.py build/mvi_top/7_detail_place.def $(mvi_top_REGION_LEF) build/mvi_top/place.png \
		> build/mvi_top/logs/picture.log 2>&1 || { tail -20 build/mvi_top/logs/picture.log; exit 1; }

check-top-layout: build/mvi_top/7_detail_place.odb
	@REGION_LEF=$(mvi_top_REGION_LEF) $(call check,mvi_top,check_top_floorplan,scripts/check_top_floorplan.tcl)
