mvi_top_SDC_FLOW := constraints/mvi_top/flow.sdc
mvi_top_SDC_MODES := func shift capture
mvi_top_CLOCK_PERIOD_PS := 8459.5
mvi_top_BLACKBOXES := mvi_region
mvi_top_SYNC_MODULES := sync_cell reset_sync
mvi_top_PLACE_DENSITY := 0.60
mvi_top_TIMING_DRIVEN := 1

# PARTITION VIEWS
# Until the partition is routed, the top is built on an abstract of its
# placed database and a timing model of its clock tree database. Point these
# at the partition's own views once they exist. The top's clock tree is
# balanced to the clk pin latency that the slow view gives.
mvi_top_INTERIM_TREE ?= $(REGION)/8_cts.odb
mvi_top_REGION_LEF ?= $(TOP)/interim/mvi_region.lef
mvi_top_REGION_LIB ?= $(TOP)/interim/mvi_region_slow.lib
mvi_top_REGION_LIB_FAST ?= $(TOP)/interim/mvi_region_fast.lib
mvi_top_REGION_GDS ?= $(REGION)/final.gds

# TOP LAYOUT
.PHONY: top_views top_floorplan top_scan top_pdn top_global_place top_stitch top_place top_report top_picture check-top-layout \
	top_cts top_global_route top_route_report top_detail_route top_eco top_route

top_views: $(TOP)/interim/mvi_region.lef $(TOP)/interim/mvi_region_slow.lib $(TOP)/interim/mvi_region_fast.lib
top_floorplan: $(TOP)/2_floorplan.odb
top_scan: $(TOP)/3_scan.odb
top_pdn: $(TOP)/4_pdn.odb
top_global_place: $(TOP)/5_global_place.odb
top_stitch: $(TOP)/6_scan_stitch.odb
top_place: $(TOP)/7_detail_place.odb $(TOP)/reports/place_timing.txt $(TOP)/reports/place_units.txt $(TOP)/place.png
top_cts: $(TOP)/8_cts.odb
top_global_route: $(TOP)/9_global_route.odb
top_detail_route: $(TOP)/10_detail_route.odb
top_eco: $(TOP)/10_eco.odb
top_route: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/route.png

top_stage = DESIGN=mvi_top BUILD_DIR=$(TOP) FLOW_DIR=flow THREADS=$(THREADS) \
	REGION_LEF=$(mvi_top_REGION_LEF) REGION_LIB=$(mvi_top_REGION_LIB) REGION_LIB_FAST=$(mvi_top_REGION_LIB_FAST) FLOW_SDC=$(mvi_top_SDC_FLOW) \
	PLACE_DENSITY=$(mvi_top_PLACE_DENSITY) TIMING_DRIVEN=$(mvi_top_TIMING_DRIVEN) \
	$(OPENROAD) flow/$(1).tcl > $(TOP)/logs/$(2).log 2>&1 || { tail -20 $(TOP)/logs/$(2).log; exit 1; }

# Each view is written in a session of its own.
$(TOP)/interim/mvi_region.lef: $(REGION)/7_detail_place.odb flow/interim_views.tcl
	@mkdir -p $(TOP)/interim $(TOP)/logs
	CORNERS=slow VIEW=lef PARTITION_ODB=$< $(call top_stage,interim_views,interim_lef)

$(TOP)/interim/mvi_region_%.lib: $(mvi_top_INTERIM_TREE) flow/interim_views.tcl constraints/mvi_region/func.sdc
	@mkdir -p $(TOP)/interim $(TOP)/logs
	CORNERS=$* VIEW=lib PARTITION_ODB=$< PARTITION_SDC=constraints/mvi_region/func.sdc $(call top_stage,interim_views,interim_lib_$*)

$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(mvi_top_REGION_LEF) $(mvi_top_REGION_LIB) flow/top_floorplan.tcl flow/platform.tcl
	$(call top_stage,top_floorplan,2_floorplan)
	@cat $(TOP)/reports/floorplan.txt

$(TOP)/3_scan.odb: $(TOP)/2_floorplan.odb flow/top_scan.tcl flow/platform.tcl
	$(call top_stage,top_scan,3_scan)

$(TOP)/4_pdn.odb: $(TOP)/3_scan.odb flow/top_pdn.tcl flow/platform.tcl
	$(call top_stage,top_pdn,4_pdn)
	@cat $(TOP)/reports/power_sources.txt

$(TOP)/5_global_place.odb: $(TOP)/4_pdn.odb flow/top_global_place.tcl flow/platform.tcl $(mvi_top_SDC_FLOW)
	$(call top_stage,top_global_place,5_global_place)

$(TOP)/6_scan_stitch.odb: $(TOP)/5_global_place.odb flow/top_scan_stitch.tcl flow/platform.tcl
	$(call top_stage,top_scan_stitch,6_scan_stitch)

$(TOP)/7_detail_place.odb: $(TOP)/6_scan_stitch.odb flow/top_detail_place.tcl flow/platform.tcl $(mvi_top_SDC_FLOW)
	$(call top_stage,top_detail_place,7_detail_place)

# TOP ROUTING
# From the clock tree on, timing is repaired under the functional SDC at the
# slow and fast corners in one session, each with its own view of the
# partition. Hold in shift, capture and function is then repaired at each
# corner in a session of its own.
top_test_hold = @rm -f $(TOP)/reports/$(1)_test_hold.txt; \
	for mode in shift capture func; do for corner in slow fast; do \
		STAGE=$(1) CORNERS=$$corner MODE=$$mode $(call top_stage,top_test_hold,$(1)_hold_$${mode}_$${corner}); \
	done; done

$(TOP)/8_cts.odb: $(TOP)/7_detail_place.odb flow/top_cts.tcl flow/top_test_hold.tcl flow/top_route_procs.tcl flow/corners.tcl \
		$(mvi_top_SDC_FLOW) $(foreach mode,$(mvi_top_SDC_MODES),constraints/mvi_top/$(mode).sdc) \
		$(mvi_top_REGION_LIB) $(mvi_top_REGION_LIB_FAST)
	CORNERS="slow fast" FUNC_SDC=constraints/mvi_top/func.sdc $(call top_stage,top_cts,8_cts)
	$(call top_test_hold,8_cts)
	@cat $(TOP)/reports/cts_summary.txt $(TOP)/reports/8_cts_test_hold.txt

$(TOP)/9_global_route.odb: $(TOP)/8_cts.odb flow/top_global_route.tcl flow/top_test_hold.tcl flow/top_route_procs.tcl flow/corners.tcl \
		$(foreach mode,$(mvi_top_SDC_MODES),constraints/mvi_top/$(mode).sdc)
	CORNERS="slow fast" FUNC_SDC=constraints/mvi_top/func.sdc $(call top_stage,top_global_route,9_global_route)
	$(call top_test_hold,9_global_route)
	@cat $(TOP)/reports/global_route_summary.txt $(TOP)/reports/9_global_route_test_hold.txt

# Timing at global route for every mode and corner, each in a session of
# its own.
top_route_report: $(TOP)/9_global_route.odb flow/top_report_route.tcl
	@for mode in $(mvi_top_SDC_MODES); do for corner in slow fast; do \
		CORNERS=$$corner MODE=$$mode $(call top_stage,top_report_route,report_route_$${mode}_$${corner}); \
		head -1 $(TOP)/reports/route_$${mode}_$${corner}.txt; \
	done; done

$(TOP)/10_detail_route.odb: $(TOP)/9_global_route.odb flow/top_detail_route.tcl flow/corners.tcl
	CORNERS="slow fast" $(call top_stage,top_detail_route,10_detail_route)
	@cat $(TOP)/reports/detail_route_summary.txt

# ECO
# As in the partition, the functional mode comes first and last. The test
# modes are repaired at each corner in a session of its own, the functional
# mode at both corners together.
top_eco_rounds := func:slow,fast shift:slow shift:fast capture:slow capture:fast func:slow,fast

$(TOP)/10_eco.odb: $(TOP)/10_detail_route.odb flow/top_eco.tcl flow/eco_procs.tcl flow/extract.tcl flow/corners.tcl \
		$(foreach mode,$(mvi_top_SDC_MODES),constraints/mvi_top/$(mode).sdc) $(mvi_top_REGION_LIB) $(mvi_top_REGION_LIB_FAST)
	@rm -f $(TOP)/reports/eco_summary.txt
	@input=$(TOP)/10_detail_route.odb; index=0; \
	for step in $(top_eco_rounds); do \
		mode=$${step%%:*}; corners="$$(echo $${step#*:} | tr , ' ')"; \
		index=$$((index + 1)); round=$${index}_$${mode}_$$(echo $${step#*:} | tr , _); \
		echo "ECO round $$round"; \
		EXTRACT_ODB=$$input EXTRACT_SPEF=$(TOP)/eco_$$round.spef $(call top_stage,extract,10_eco_extract_$$round); \
		CORNERS="$$corners" MODE=$$mode ECO_ROUND=$$round ECO_ODB=$$input ECO_SPEF=$(TOP)/eco_$$round.spef \
			ECO_OUTPUT=$(TOP)/10_eco_$$round.odb $(call top_stage,top_eco,10_eco_$$round); \
		input=$(TOP)/10_eco_$$round.odb; \
	done; \
	cp $$input $@
	@cat $(TOP)/reports/eco_summary.txt

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/10_eco.odb flow/top_finish.tcl flow/corners.tcl
	CORNERS="slow fast" SIGNOFF_SDC=constraints/mvi_top/func.sdc $(call top_stage,top_finish,11_finish)
	@cat $(TOP)/reports/final_summary.txt

# The partition's GDS is merged once it exists. Until then its cell stays
# empty and the stream is incomplete.
$(TOP)/final.gds: $(TOP)/final.def flow/top_stream.py $(wildcard $(mvi_top_REGION_GDS))
	$(PYTHON_EXE) flow/top_stream.py $(TOP)/final.def $(mvi_top_REGION_LEF) $(mvi_top_REGION_GDS) $@ \
		> $(TOP)/logs/12_stream.log 2>&1 || { tail -20 $(TOP)/logs/12_stream.log; exit 1; }
	@tail -3 $(TOP)/logs/12_stream.log

$(TOP)/route.png: $(TOP)/final.def flow/top_picture.py
	$(PYTHON_EXE) flow/top_picture.py $(TOP)/final.def $(mvi_top_REGION_LEF) $@ routing \
		> $(TOP)/logs/route_picture.log 2>&1 || { tail -20 $(TOP)/logs/route_picture.log; exit 1; }

$(TOP)/reports/place_timing.txt: $(TOP)/7_detail_place.odb flow/top_report_place.tcl constraints/mvi_top/func.sdc
	SIGNOFF_SDC=constraints/mvi_top/func.sdc $(call top_stage,top_report_place,report_place)
	@cat $(TOP)/reports/place_summary.txt

$(TOP)/reports/place_units.txt: $(TOP)/7_detail_place.odb flow/unit_gap.tcl constraints/mvi_top/func.sdc
	SIGNOFF_SDC=constraints/mvi_top/func.sdc $(call top_stage,unit_gap,unit_gap)
	@mv $(TOP)/reports/7_detail_place_units.txt $@
	@mv $(TOP)/reports/7_detail_place_unit_paths.txt $(TOP)/reports/place_unit_paths.txt
	@cat $@

$(TOP)/reports/cts_units.txt: $(TOP)/8_cts.odb flow/unit_gap.tcl constraints/mvi_top/func.sdc
	GAP_STAGE=8_cts SIGNOFF_SDC=constraints/mvi_top/func.sdc $(call top_stage,unit_gap,unit_gap_cts)
	@mv $(TOP)/reports/8_cts_units.txt $@
	@mv $(TOP)/reports/8_cts_unit_paths.txt $(TOP)/reports/cts_unit_paths.txt
	@cat $@

$(TOP)/place.png: $(TOP)/7_detail_place.odb flow/top_picture.py
	$(PYTHON_EXE) flow/top_picture.py $(TOP)/7_detail_place.def $(mvi_top_REGION_LEF) $(TOP)/place.png \
		> $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

check-top-layout: $(TOP)/7_detail_place.odb
	@REGION_LEF=$(mvi_top_REGION_LEF) $(call check,mvi_top,check_top_floorplan,scripts/check_top_floorplan.tcl)
