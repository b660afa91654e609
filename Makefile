THREADS ?= 4
OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys
PYTHON_EXE ?= python3

# The block is built at the 141.85 MHz grade, whose core period of 7.0496 ns
# every SDC reads from CORE_PERIOD_NS. Both levels are built once, in
# build/mvi_region_142 and build/mvi_top_142, and signed off at 141.85 MHz
# (mvi_region_142, mvi_top_142) and at 118.21 MHz (mvi_region, mvi_top).
export CORE_PERIOD_NS := 7.0496
REGION := build/mvi_region_142
TOP := build/mvi_top_142

include flow/mvi_region.mk flow/mvi_top.mk flow/mvi_region_142.mk flow/mvi_top_142.mk

# A configuration's design, for a grade's build folder: mvi_region_142 is
# mvi_region.
design_of = $(or $($(1)_DESIGN),$(1))
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2))

.PHONY: all synth floorplan scan pdn global_place stitch place report picture cts global_route detail_route eco route views \
	check check-layout ci clean
.SECONDEXPANSION:
.DELETE_ON_ERROR:
# The finish stage's DEF is an intermediate of a rule with several targets,
# which make would delete at the end of the run.
.SECONDARY:

all: place report picture

synth: $(REGION)/synth.v $(TOP)/synth.v
floorplan: $(REGION)/2_floorplan.odb
scan: $(REGION)/3_scan.odb
pdn: $(REGION)/4_pdn.odb
global_place: $(REGION)/5_global_place.odb
stitch: $(REGION)/6_scan_stitch.odb
place: $(REGION)/7_detail_place.odb
cts: $(REGION)/8_cts.odb
global_route: $(REGION)/9_global_route.odb
detail_route: $(REGION)/10_detail_route.odb
eco: $(REGION)/10_eco.odb
route: $(REGION)/final.odb $(REGION)/final.gds $(REGION)/route.png
views: $(REGION)/views/mvi_region.lef $(foreach corner,slow typ fast,$(REGION)/views/mvi_region_$(corner).lib)
report: $(REGION)/reports/place_timing.txt $(REGION)/reports/place_units.txt
picture: $(REGION)/place.png

# SYNTHESIS
build/%/synth.v: $$(call design_field,$$*,files) designs/%.json flow/synth.tcl flow/%.mk
	@mkdir -p build/$*/logs
	DESIGN=$(call design_of,$*) BUILD_DIR=build/$* \
	RTL_FILES="$(call design_field,$*,files)" RTL_INCLUDES="$(call design_field,$*,inc)" \
	BLACKBOXES="$($*_BLACKBOXES)" SYNC_MODULES="$($*_SYNC_MODULES)" CLOCK_PERIOD_PS=$($*_CLOCK_PERIOD_PS) \
	$(YOSYS) -c flow/synth.tcl > build/$*/logs/1_synth.log 2>&1 || { tail -20 build/$*/logs/1_synth.log; exit 1; }
	@cat build/$*/reports/synth_cells.txt

# PHYSICAL STAGES
stage = DESIGN=$(call design_of,$*) BUILD_DIR=build/$* FLOW_DIR=flow THREADS=$(THREADS) \
	FLOW_SDC=$($*_SDC_FLOW) PLACE_DENSITY=$($*_PLACE_DENSITY) TIMING_DRIVEN=$($*_TIMING_DRIVEN) \
	$(OPENROAD) flow/$(1).tcl > build/$*/logs/$(2).log 2>&1 || { tail -20 build/$*/logs/$(2).log; exit 1; }

build/%/2_floorplan.odb: build/%/synth.v flow/floorplan.tcl flow/platform.tcl
	$(call stage,floorplan,2_floorplan)
	@cat build/$*/reports/floorplan.txt

build/%/3_scan.odb: build/%/2_floorplan.odb flow/scan.tcl flow/platform.tcl
	$(call stage,scan,3_scan)

build/%/4_pdn.odb: build/%/3_scan.odb flow/pdn.tcl flow/platform.tcl
	$(call stage,pdn,4_pdn)

build/%/5_global_place.odb: build/%/4_pdn.odb flow/global_place.tcl flow/platform.tcl $$($$*_SDC_FLOW)
	$(call stage,global_place,5_global_place)

build/%/6_scan_stitch.odb: build/%/5_global_place.odb flow/scan_stitch.tcl flow/platform.tcl
	$(call stage,scan_stitch,6_scan_stitch)

build/%/7_detail_place.odb: build/%/6_scan_stitch.odb flow/detail_place.tcl flow/platform.tcl $$($$*_SDC_FLOW)
	$(call stage,detail_place,7_detail_place)

# ROUTING
# From the clock tree on, timing is repaired at the slow and fast corners
# in one session.
build/%/8_cts.odb: build/%/7_detail_place.odb flow/cts.tcl flow/reset_tree.tcl flow/corners.tcl $$($$*_SDC_FLOW)
	CORNERS="slow fast" $(call stage,cts,8_cts)
	@cat build/$*/reports/cts_summary.txt

# Hold and removal in the test modes are then repaired at the fast corner,
# each mode in a session of its own.
build/%/9_global_route.odb: build/%/8_cts.odb flow/global_route.tcl flow/reset_tree.tcl flow/test_hold.tcl flow/top_route_procs.tcl flow/corners.tcl \
		$$($$*_SDC_FLOW) constraints/$$(call design_of,$$*)/shift.sdc constraints/$$(call design_of,$$*)/capture.sdc
	CORNERS="slow fast" $(call stage,global_route,9_global_route)
	@rm -f build/$*/reports/9_global_route_test_hold.txt
	@for mode in shift capture; do \
		CORNERS=fast MODE=$$mode $(call stage,test_hold,9_global_route_hold_$${mode}); \
	done
	@cat build/$*/reports/global_route_summary.txt build/$*/reports/9_global_route_test_hold.txt

build/%/10_detail_route.odb: build/%/9_global_route.odb flow/detail_route.tcl flow/corners.tcl
	CORNERS="slow fast" $(call stage,detail_route,10_detail_route)
	@cat build/$*/reports/detail_route_summary.txt

# ECO
# Each round repairs one sign-off mode at the slow and fast corners on the
# parasitics of the previous round's database, in a session of its own, and
# routes the nets that it changed. Reading a second mode's SDC after a
# repair crashed OpenSTA on a stale reference pin of the port budgets. The
# functional mode comes first, so that most hold buffers go in where the
# repair sees the functional setup, which the test modes' hold repair does
# not: in run region-eco-2, which began with the test modes, one of theirs
# put 0.8 ns on a functional path. It comes again last, because a net that a
# round makes has no wire in that round: a buffer put in at a bank's data
# output drove 90 fF once routed and cost 0.37 ns of setup (region-eco-1).
eco_rounds := func shift capture func

build/%/10_eco.odb: build/%/10_detail_route.odb flow/eco.tcl flow/eco_procs.tcl flow/extract.tcl flow/corners.tcl \
		$$(foreach mode,$$($$*_SDC_MODES),constraints/$$(call design_of,$$*)/$$(mode).sdc)
	@rm -f build/$*/reports/eco_summary.txt
	@input=build/$*/10_detail_route.odb; index=0; \
	for mode in $(eco_rounds); do \
		index=$$((index + 1)); round=$${index}_$$mode; \
		echo "ECO round $$round"; \
		EXTRACT_ODB=$$input EXTRACT_SPEF=build/$*/eco_$$round.spef $(call stage,extract,10_eco_extract_$$round); \
		CORNERS="slow fast" MODE=$$mode ECO_ROUND=$$round ECO_ODB=$$input ECO_SPEF=build/$*/eco_$$round.spef \
			ECO_OUTPUT=build/$*/10_eco_$$round.odb CONSTRAINTS_DIR=constraints/$(call design_of,$*) $(call stage,eco,10_eco_$$round); \
		input=build/$*/10_eco_$$round.odb; \
	done; \
	cp $$input $@
	@cat build/$*/reports/eco_summary.txt

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef: build/%/10_eco.odb flow/finish.tcl flow/corners.tcl
	CORNERS="slow fast" $(call stage,finish,11_finish)

build/%/final.gds: build/%/final.def flow/stream.py
	$(PYTHON_EXE) flow/stream.py build/$*/final.def $(call design_of,$*) $@ > build/$*/logs/12_stream.log 2>&1 \
		|| { tail -20 build/$*/logs/12_stream.log; exit 1; }

build/%/route.png: build/%/final.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py build/$*/final.def $@ > build/$*/logs/route_picture.log 2>&1 \
		|| { tail -20 build/$*/logs/route_picture.log; exit 1; }

# ABSTRACTS
# Each corner's timing view is written in a session of its own, because
# with several corners loaded every view gets the slow clock-to-output.
abstract = DESIGN=$(1) BUILD_DIR=$(3) FLOW_DIR=flow THREADS=$(THREADS) SIGNOFF_SDC=constraints/$(1)/func.sdc \
	$(OPENROAD) flow/abstract.tcl > $(3)/logs/$(2).log 2>&1 || { tail -20 $(3)/logs/$(2).log; exit 1; }

$(REGION)/views/mvi_region.lef: $(REGION)/final.odb flow/abstract.tcl flow/corners.tcl
	@mkdir -p $(@D)
	CORNERS=typ ABSTRACT=lef $(call abstract,mvi_region,13_abstract_lef,$(REGION))

$(REGION)/views/mvi_region_%.lib: $(REGION)/final.odb $(REGION)/final.spef flow/abstract.tcl flow/corners.tcl constraints/mvi_region/func.sdc
	@mkdir -p $(@D)
	CORNERS=$* ABSTRACT=lib $(call abstract,mvi_region,13_abstract_$*,$(REGION))

# TOP HAND-OFF VIEWS
# The top's finish stage writes its SPEF beside the database. Its views read
# each partition by the partition's own view of the same corner.
TOP_SDC_MODES := $(mvi_top_SDC_MODES)

.PHONY: top_handoff

top_handoff: $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP)/views/mvi_top.lef \
	$(foreach corner,slow typ fast,$(TOP)/views/mvi_top_$(corner).lib) \
	$(foreach mode,$(TOP_SDC_MODES),$(TOP)/views/mvi_top_$(mode).sdc)

$(TOP)/final.spef: $(TOP)/final.odb ;

$(TOP)/views/mvi_top.lef: $(TOP)/final.odb flow/abstract.tcl flow/corners.tcl
	@mkdir -p $(@D)
	CORNERS=typ ABSTRACT=lef $(call abstract,mvi_top,13_abstract_lef,$(TOP))

$(TOP)/views/mvi_top_%.lib: $(TOP)/final.odb $(TOP)/final.spef $(REGION)/views/mvi_region_%.lib \
		flow/abstract.tcl flow/corners.tcl constraints/mvi_top/func.sdc
	@mkdir -p $(@D)
	CORNERS=$* ABSTRACT=lib REGION_LIB=$(REGION)/views/mvi_region_$*.lib $(call abstract,mvi_top,13_abstract_$*,$(TOP))

$(TOP)/views/mvi_top_%.sdc: constraints/mvi_top/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# CHAIN DESCRIPTIONS
# The stitch stage writes scan_chains.txt as it traces each chain, and
# detailed placement writes the netlist. The shift phases are traced on that
# netlist, since the clock tree adds only buffers in front of the phases.
# Neither file is tied to its stage by a rule, so a make that reads a
# description does not weigh the stages behind it, whose partition views
# for the top come from the command line.

describe = $(PYTHON_EXE) scripts/scan_description.py --design $(1) --chains $(call check_dir,$(1))/scan_chains.txt \
	--netlist $(call check_dir,$(1))/7_detail_place.v --shift-sdc constraints/$(1)/shift.sdc --out $@

$(REGION)/scan_chains.json: $(REGION)/scan_chains.txt $(REGION)/7_detail_place.v constraints/mvi_region/shift.sdc \
		scripts/scan_description.py scripts/scan_phases.tcl
	$(call describe,mvi_region)

$(TOP)/scan_chains.json: $(TOP)/scan_chains.txt $(TOP)/7_detail_place.v $(REGION)/scan_chains.txt $(REGION)/7_detail_place.v \
		constraints/mvi_top/shift.sdc scripts/scan_description.py scripts/scan_phases.tcl
	$(call describe,mvi_top) --region-chains $(REGION)/scan_chains.txt --region-netlist $(REGION)/7_detail_place.v

# REPORTS
build/%/reports/place_timing.txt: build/%/7_detail_place.odb flow/report_place.tcl constraints/$$(call design_of,$$*)/func.sdc
	SIGNOFF_SDC=constraints/$(call design_of,$*)/func.sdc $(call stage,report_place,report_place)
	@cat build/$*/reports/place_summary.txt

# Failing endpoints at placement counted by unit, with each unit's worst
# path.
build/%/reports/place_units.txt: build/%/7_detail_place.odb flow/unit_gap.tcl constraints/$$(call design_of,$$*)/func.sdc
	SIGNOFF_SDC=constraints/$(call design_of,$*)/func.sdc $(call stage,unit_gap,unit_gap)
	@mv build/$*/reports/7_detail_place_units.txt $@
	@mv build/$*/reports/7_detail_place_unit_paths.txt build/$*/reports/place_unit_paths.txt
	@cat $@

# The same after the clock tree, with propagated clocks.
build/%/reports/cts_units.txt: build/%/8_cts.odb flow/unit_gap.tcl constraints/$$(call design_of,$$*)/func.sdc
	GAP_STAGE=8_cts SIGNOFF_SDC=constraints/$(call design_of,$*)/func.sdc $(call stage,unit_gap,unit_gap_cts)
	@mv build/$*/reports/8_cts_units.txt $@
	@mv build/$*/reports/8_cts_unit_paths.txt build/$*/reports/cts_unit_paths.txt
	@cat $@

build/%/place.png: build/%/7_detail_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py build/$*/7_detail_place.def build/$*/place.png > build/$*/logs/picture.log 2>&1 \
		|| { tail -20 build/$*/logs/picture.log; exit 1; }

# Channel A of the placed partition, between banks 1 and 0, for the run
# records.
build/%/channel_a.png: build/%/7_detail_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py build/$*/7_detail_place.def $@ "0 560 840 760" > build/$*/logs/channel_picture.log 2>&1 \
		|| { tail -20 build/$*/logs/channel_picture.log; exit 1; }

# GAP BY UNIT
# Both levels placed and through the clock tree, with the failing endpoints
# of each unit at both stages (make grade-gap, runs/grade-place.rst).
.PHONY: grade-gap

grade-gap: place report picture top_place $(REGION)/reports/cts_units.txt $(TOP)/reports/cts_units.txt

# CHECKS
# Every mode's SDC is read on the placed database, then the layout and the
# floorplan and scan targets are checked. Each check runs even if an
# earlier one failed, and the target fails if any did.
check-layout: $(REGION)/7_detail_place.odb
	@status=0; \
	for mode in $(mvi_region_SDC_MODES) flow; do \
		echo "== SDC $$mode"; \
		CHECK_SDC=constraints/mvi_region/$$mode.sdc $(call check,mvi_region,check_sdc,flow/check_sdc.tcl) || status=1; \
	done; \
	unset mode; \
	echo "== layout"; \
	$(call check,mvi_region,check_layout,flow/check_layout.tcl) || status=1; \
	echo "== floorplan and scan"; \
	$(call check,mvi_region,check_floorplan,scripts/check_floorplan.tcl) || status=1; \
	exit $$status

check_dir = $(if $(filter mvi_region,$(1)),$(REGION),$(TOP))
check = DESIGN=$(1) BUILD_DIR=$(call check_dir,$(1)) FLOW_DIR=flow THREADS=$(THREADS) \
	CHECK_ODB=$(call check_dir,$(1))/7_detail_place.odb \
	$(OPENROAD) $(3) > $(call check_dir,$(1))/logs/$(2)$${mode:+_$$mode}.log 2>&1; \
	result=$$?; grep -h "^\(PASS\|FAIL\)" $(call check_dir,$(1))/logs/$(2)$${mode:+_$$mode}.log; \
	test $$result -eq 0 || { echo "FAIL $(call check_dir,$(1))/logs/$(2)$${mode:+_$$mode}.log ends with exit status $$result"; false; }

ci: place check-layout

# CI: function, flow through placement, layout and early constraint checks
check:
	scripts/check.sh

clean:
	rm -rf $(REGION) $(TOP)

# SIMULATION CHECKS
# Each takes its netlists as variables, so the same targets run on the
# placed netlists now and on the final ones later. Inputs are copied into
# build/sim first. An empty SIM_BIST_NETLISTS or SIM_X_NETLISTS runs that
# check on the RTL of the top, which Icarus 13 can't elaborate yet.
SIM_REGION_NETLIST ?= $(REGION)/7_detail_place.v
SIM_REGION_CHAINS ?= $(REGION)/scan_chains.json
SIM_TOP_NETLIST ?= $(TOP)/7_detail_place.v
SIM_TOP_CHAINS ?= $(TOP)/scan_chains.json
SIM_SCAN_LEVELS ?= region top
SIM_SCAN_TOP_ARGS ?= +run_length=16 +capture_cycles=8
# The top's final netlist, with the four partitions' final netlists in it,
# shifts about 5 us of chain time in 25 s of Icarus.
SIM_SCAN_TIMEOUT ?= 3000
SIM_BIST_NETLISTS ?= $(SIM_TOP_NETLIST) $(SIM_REGION_NETLIST)
SIM_BIST_FAULT ?= u_region2.u_bank1.u_macro
SIM_BIST_FAULT_BIT ?= 13
SIM_BIST_FAIL_BIT ?= 9
SIM_X_NETLISTS ?= $(SIM_TOP_NETLIST) $(SIM_REGION_NETLIST)

.PHONY: sim-scan sim-bist sim-x sim-clocking

# Chain order and lengths come from the chain descriptions, which the
# hand-off carries too.
sim-scan: $(SIM_REGION_CHAINS) $(if $(filter top,$(SIM_SCAN_LEVELS)),$(SIM_TOP_CHAINS))
	@status=0; \
	for level in $(SIM_SCAN_LEVELS); do \
		$(PYTHON_EXE) scripts/scan_flush.py --level $$level --work build/sim/scan_$$level --timeout $(SIM_SCAN_TIMEOUT) \
			--region-netlist $(SIM_REGION_NETLIST) --region-chains $(SIM_REGION_CHAINS) \
			--top-netlist $(SIM_TOP_NETLIST) $(if $(SIM_TOP_CHAINS),--top-chains $(SIM_TOP_CHAINS)) \
			$$(test $$level = top && echo '$(SIM_SCAN_TOP_ARGS)') \
			|| status=1; \
	done; \
	exit $$status

sim-bist:
	@$(PYTHON_EXE) scripts/bist_sim.py --work build/sim/bist \
		$(if $(strip $(SIM_BIST_NETLISTS)),--top-netlist $(word 1,$(SIM_BIST_NETLISTS)) --region-netlist $(word 2,$(SIM_BIST_NETLISTS))) \
		--fault '$(SIM_BIST_FAULT)' --fault-bit $(SIM_BIST_FAULT_BIT) --fail-bit $(SIM_BIST_FAIL_BIT)

sim-x:
	@$(PYTHON_EXE) scripts/xcheck_sim.py --work build/sim/xcheck \
		$(if $(strip $(SIM_X_NETLISTS)),--top-netlist $(word 1,$(SIM_X_NETLISTS)) --region-netlist $(word 2,$(SIM_X_NETLISTS)))

# Directed Verilator runs of the test clocking on the RTL: one aligned
# capture edge per scan_en low period, and the scan phase marker.
sim-clocking:
	@$(PYTHON_EXE) scripts/clocking_sim.py --work build/sim/clocking

# SCAN ENABLE TIMING
# Every sign-off mode holds scan_en constant, so this session reads the shift
# mode's SDC with scan_en and the alignment register left free, and times the
# port against clk_test and the alignment register to every scan flop, at the
# slow and fast corners. By default it reads the final netlists and the
# finish stage's parasitics of the partition and the top.
SCAN_EN_TOP_NETLIST ?= $(TOP)/final.v
SCAN_EN_REGION_NETLIST ?= $(REGION)/final.v
SCAN_EN_TOP_SPEF ?= $(TOP)/final.spef
SCAN_EN_REGION_SPEF ?= $(REGION)/final.spef

scan_enable = SCAN_EN_CORNER=$(1) SCAN_EN_SDC=constraints/mvi_top/shift.sdc \
	SCAN_EN_TOP_NETLIST=$(2) SCAN_EN_REGION_NETLIST=$(3) SCAN_EN_TOP_SPEF=$(4) SCAN_EN_REGION_SPEF=$(5) \
	SCAN_EN_REPORTS=$(OWN) sta -no_init -exit -threads $(THREADS) scripts/scan_enable_timing.tcl

.PHONY: sta-scan-enable

sta-scan-enable:
	@mkdir -p $(OWN)
	@status=0; \
	for corner in slow fast; do \
		echo "== scan enable timing, $$corner"; \
		$(call own_check,scan_enable_$$corner,$(call scan_enable,$$corner,$(SCAN_EN_TOP_NETLIST),$(SCAN_EN_REGION_NETLIST),$(SCAN_EN_TOP_SPEF),$(SCAN_EN_REGION_SPEF))) || status=1; \
	done; \
	exit $$status

# SIGN-OFF
# Rebuilds the partition and the top from the RTL to the routed database,
# the top against the partition's final views. The sign-off command then
# judges the same databases at both clocks: mvi_region_142 and mvi_top_142
# at 141.85 MHz, mvi_region and mvi_top at 118.21 MHz, once for each
# workload, beside the project's own simulations on the final netlists, and
# the own checks follow. It takes hours. The simulations and the sign-off
# runs go side by side (make -j$(SIGNOFF_PARALLEL)), each run on
# SIGNOFF_JOBS cores and recording its figures in runs/signoff.csv. A top's
# runs come after the partition's of the same clock and workload, whose
# report they read. Every run goes ahead when another one fails: a failed
# step leaves its name in $(SIGNOFF_OUT)/failed, and the target fails at the
# end if any did.
FINAL_VIEWS = mvi_top_REGION_LEF=$(REGION)/views/mvi_region.lef \
	mvi_top_REGION_LIB=$(REGION)/views/mvi_region_slow.lib \
	mvi_top_REGION_LIB_FAST=$(REGION)/views/mvi_region_fast.lib \
	mvi_top_REGION_GDS=$(REGION)/final.gds

SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 3
SHIFT_WINDOW := -D variant=-shift -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns
REGION_SHIFT_WORKLOAD := $(SHIFT_WINDOW) -D "workload=+test=shift +period_ns=40"
TOP_SHIFT_WORKLOAD := $(SHIFT_WINDOW) -D workload=test=shift
TOP_RUN := mvi_top_142
REGION_RUN := mvi_region_142
SIGNOFF_CONFIGS := mvi_region_142 mvi_top_142 mvi_region mvi_top
SIGNOFF_STEPS := signoff-sims $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config) signoff-$(config)-shift)

.PHONY: signoff own-checks $(SIGNOFF_STEPS)

# Every make below that reaches the top takes the final views too. Without
# them it weighs the top against the interim views, which a build from
# scratch never makes, and would build them and the top again.
signoff:
	$(MAKE) route views
	$(MAKE) $(FINAL_VIEWS) top_route top_handoff $(TOP)/synth.v
	@rm -rf $(SIGNOFF_OUT)/failed && mkdir -p $(SIGNOFF_OUT)/failed
	$(MAKE) -j$(SIGNOFF_PARALLEL) $(FINAL_VIEWS) $(SIGNOFF_STEPS)
	@$(MAKE) own-checks || touch $(SIGNOFF_OUT)/failed/own-checks
	@$(MAKE) ir-maps || touch $(SIGNOFF_OUT)/failed/ir-maps
	@$(MAKE) handoff || touch $(SIGNOFF_OUT)/failed/handoff
	@failed="$$(ls $(SIGNOFF_OUT)/failed)"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed steps:" $$failed; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-sims:
	@$(MAKE) sim-scan sim-bist sim-x SIM_REGION_NETLIST=$(REGION)/final.v SIM_TOP_NETLIST=$(TOP)/final.v \
		SIM_TOP_CHAINS=$(TOP)/scan_chains.json > $(SIGNOFF_OUT)/sims.log 2>&1 || touch $(SIGNOFF_OUT)/failed/sims; \
	grep -h "PASS\|FAIL" $(SIGNOFF_OUT)/sims.log | tail -20

# One sign-off run: configuration, run name and extra arguments.
signoff_run = signoff run -j $(SIGNOFF_JOBS) --record signoff/$(1).toml $(3) --out $(SIGNOFF_OUT)/$(2) \
	> $(SIGNOFF_OUT)/$(2).log 2>&1 || touch $(SIGNOFF_OUT)/failed/$(2); \
	tail -1 $(SIGNOFF_OUT)/$(2).log

signoff-mvi_region_142 signoff-mvi_region:
	@$(call signoff_run,$(@:signoff-%=%),$(@:signoff-%=%))

signoff-mvi_region_142-shift signoff-mvi_region-shift:
	@$(call signoff_run,$(@:signoff-%-shift=%),$(@:signoff-%=%),$(REGION_SHIFT_WORKLOAD))

signoff-mvi_top_142: signoff-mvi_region_142
signoff-mvi_top: signoff-mvi_region
signoff-mvi_top_142 signoff-mvi_top:
	@$(call signoff_run,$(@:signoff-%=%),$(@:signoff-%=%))

signoff-mvi_top_142-shift: signoff-mvi_region_142-shift
signoff-mvi_top-shift: signoff-mvi_region-shift
signoff-mvi_top_142-shift signoff-mvi_top-shift:
	@$(call signoff_run,$(@:signoff-%-shift=%),$(@:signoff-%=%),$(TOP_SHIFT_WORKLOAD))

# OWN CHECKS
# Final databases, flat timing and IR of the partition and the top, on
# what their sign-off runs above have written: their netlists and their
# parasitics at the slow and fast corners. Flat timing takes one session
# for each mode and corner. The top's power sources are checked against its
# grid stage's report.
OWN := build/own-checks
CORNER_NAMES := slow:slow_1p08V_125C fast:fast_1p32V_m40C

own_check = $(2) > $(OWN)/$(1).log 2>&1; \
	result=$$?; grep -h "^\(PASS\|FAIL\|NOTE\)" $(OWN)/$(1).log; \
	test $$result -eq 0 || { echo "FAIL $(OWN)/$(1).log ends with exit status $$result"; false; }

own-checks:
	@mkdir -p $(OWN)
	@status=0; \
	echo "== final database, mvi_region"; \
	$(call own_check,final_mvi_region,DESIGN=mvi_region FLOW_DIR=flow THREADS=$(THREADS) CHECK_ODB=$(REGION)/final.odb \
		$(OPENROAD) scripts/check_final.tcl) || status=1; \
	echo "== final database, $(TOP_RUN)"; \
	$(call own_check,final_$(TOP_RUN),DESIGN=mvi_top FLOW_DIR=flow THREADS=$(THREADS) CHECK_ODB=$(TOP)/final.odb \
		REGION_LIB=$(REGION)/views/mvi_region_slow.lib CHECK_SDC=constraints/mvi_top/func.sdc \
		CHECK_SPEF=$(SIGNOFF_OUT)/$(TOP_RUN)/parasitics/slow_1p08V_125C.spef \
		POWER_SOURCES=$(TOP)/reports/power_sources.txt SIGNOFF_CONFIG=signoff/$(TOP_RUN).toml \
		$(OPENROAD) scripts/check_final.tcl) || status=1; \
	for mode in $(TOP_SDC_MODES); do \
		for pair in $(CORNER_NAMES); do \
			corner=$${pair%%:*}; name=$${pair#*:}; \
			echo "== flat timing, $$mode, $$corner"; \
			$(call own_check,flat_$${mode}_$$corner,FLAT_CORNER=$$corner FLAT_SDC=constraints/mvi_top/$$mode.sdc \
				FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/$(TOP_RUN)/layout/final.v \
				FLAT_REGION_NETLIST=$(SIGNOFF_OUT)/$(REGION_RUN)/layout/final.v \
				FLAT_TOP_SPEF=$(SIGNOFF_OUT)/$(TOP_RUN)/parasitics/$$name.spef \
				FLAT_REGION_SPEF=$(SIGNOFF_OUT)/$(REGION_RUN)/parasitics/$$name.spef \
				FLAT_REPORTS=$(OWN) sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl) || status=1; \
		done; \
	done; \
	for pair in $(CORNER_NAMES); do \
		corner=$${pair%%:*}; name=$${pair#*:}; \
		echo "== scan enable timing, $$corner"; \
		$(call own_check,scan_enable_$$corner,$(call scan_enable,$$corner,$(SIGNOFF_OUT)/$(TOP_RUN)/layout/final.v,$(SIGNOFF_OUT)/$(REGION_RUN)/layout/final.v,$(SIGNOFF_OUT)/$(TOP_RUN)/parasitics/$$name.spef,$(SIGNOFF_OUT)/$(REGION_RUN)/parasitics/$$name.spef)) || status=1; \
	done; \
	echo "== IR drop of both levels"; \
	$(call own_check,ir,$(PYTHON_EXE) scripts/check_ir.py --reports $(SIGNOFF_OUT) \
		--region-odb $(REGION)/final.odb --top-odb $(TOP)/final.odb --region-run $(REGION_RUN) --top-run $(TOP_RUN)) || status=1; \
	echo "== mutant equivalence proofs"; \
	$(MAKE) --no-print-directory mutant-proofs || status=1; \
	exit $$status

# MUTANT EQUIVALENCE PROOFS
# Each case in tests/cases/proofs proves a surviving mutant equivalent to the
# RTL by a miter of the two copies. The cases run one after the other, each
# within PROOF_TIMEOUT seconds.
PROOFS := build/proofs
PROOF_TIMEOUT ?= 600

.PHONY: mutant-proofs

mutant-proofs:
	@mkdir -p $(PROOFS)
	@$(PYTHON_EXE) scripts/mutant_proofs.py --out $(PROOFS) --timeout $(PROOF_TIMEOUT) > $(PROOFS)/results.txt 2>&1; \
	status=$$?; cat $(PROOFS)/results.txt; exit $$status

# OPEN PROOFS
# Proofs that have not closed yet. They stay out of own-checks, because each
# runs to its time limit and fails as undecided until it closes.
OPEN_PROOF_TIMEOUT ?= 1800

.PHONY: mutant-proofs-open

mutant-proofs-open:
	@mkdir -p $(PROOFS)-open
	@$(PYTHON_EXE) scripts/mutant_proofs.py --out $(PROOFS)-open --timeout $(OPEN_PROOF_TIMEOUT) \
		tests/cases/proofs-open/*/ > $(PROOFS)-open/results.txt 2>&1; \
	status=$$?; cat $(PROOFS)-open/results.txt; exit $$status

# UNIT EQUIVALENCE
# Bounded runs of the grade's write_queue, phase_unit, src_router and
# reg_file against their release 1.2 copies in tests/cases/equivalence, then
# every fault copy of that folder, each of which must be caught.
EQUIVALENCE := build/equivalence
EQUIVALENCE_TIMEOUT ?= 900

.PHONY: equivalence

equivalence:
	@mkdir -p $(EQUIVALENCE)
	@status=0; \
	$(PYTHON_EXE) scripts/unit_equiv.py --out $(EQUIVALENCE)/units --timeout $(EQUIVALENCE_TIMEOUT) || status=1; \
	$(PYTHON_EXE) scripts/unit_equiv.py --faults --out $(EQUIVALENCE)/faults --timeout $(EQUIVALENCE_TIMEOUT) || status=1; \
	exit $$status

# RTL CASES
# Directed Verilator runs of the top's RTL: register accesses across a core
# reset or a register port reset, frames of one source row, and streams at
# the full port rate across a swap. RTL_CASES_RTL builds them on another
# copy of the RTL.
RTL_CASES ?= build/rtl_cases
RTL_CASES_RTL ?= rtl

.PHONY: rtl-cases

rtl-cases:
	@$(PYTHON_EXE) scripts/rtl_cases.py --rtl $(RTL_CASES_RTL) --work $(RTL_CASES) --jobs $(THREADS)

# IR MAPS
# Pictures of the static drop of both rails for the sign-off runs of both
# levels and workloads, and the worst drop of each, under runs/ir/RUN.
IR_SIGNOFF ?= $(SIGNOFF_OUT)
IR_OUT ?= runs/ir
IR_RUNS ?= $(REGION_RUN) $(REGION_RUN)-shift $(TOP_RUN) $(TOP_RUN)-shift

.PHONY: ir-maps

ir-maps:
	@$(PYTHON_EXE) scripts/ir_map.py --signoff $(IR_SIGNOFF) --out $(IR_OUT) $(IR_RUNS)

# RUN EXCERPTS
# Check lines, slack, IR and the worst paths of both levels' sign-off runs,
# and the flat timing's worst paths with the top's, under runs/excerpts.
EXCERPT_RUN ?= signoff
EXCERPT_COMMIT ?= $(shell git rev-parse --short HEAD)
EXCERPT_SIGNOFF ?= $(SIGNOFF_OUT)
EXCERPT_OWN ?= $(OWN)

.PHONY: excerpts

excerpts:
	python3 scripts/signoff_excerpt.py --title "$(EXCERPT_RUN), $(REGION_RUN), commit $(EXCERPT_COMMIT)" \
		$(EXCERPT_SIGNOFF)/$(REGION_RUN) $(EXCERPT_SIGNOFF)/$(REGION_RUN)-shift > runs/excerpts/$(EXCERPT_RUN)-$(REGION_RUN).txt
	python3 scripts/signoff_excerpt.py --title "$(EXCERPT_RUN), $(TOP_RUN), commit $(EXCERPT_COMMIT)" --flat $(EXCERPT_OWN) \
		$(EXCERPT_SIGNOFF)/$(TOP_RUN) $(EXCERPT_SIGNOFF)/$(TOP_RUN)-shift > runs/excerpts/$(EXCERPT_RUN)-$(TOP_RUN).txt

# README PICTURE
# The routed top with its partitions, SRAM banks and straps, from its
# stream and DEF.
OVERVIEW_GDS ?= $(TOP)/final.gds
OVERVIEW_DEF ?= $(TOP)/final.def

.PHONY: readme-picture

readme-picture:
	$(PYTHON_EXE) scripts/top_overview.py $(OVERVIEW_GDS) $(OVERVIEW_DEF) runs/mvi_top_overview.png

# HAND-OFF
# GDS, final netlists, abstracts, Liberty and SPEF at each corner, mode SDCs
# and chain descriptions of the partition and the top, gathered under
# build/handoff with a manifest. The SPEF comes from the sign-off runs
# $(REGION_RUN) and $(TOP_RUN), which must have judged the databases that are
# there now.
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)

.PHONY: handoff

handoff:
	$(MAKE) route views $(REGION)/scan_chains.json
	$(MAKE) $(FINAL_VIEWS) top_route top_handoff
	@$(PYTHON_EXE) scripts/handoff.py --signoff $(HANDOFF_SIGNOFF) --region $(REGION) --region-run $(REGION_RUN) \
		--top $(TOP) --top-run $(TOP_RUN) --out build/handoff
