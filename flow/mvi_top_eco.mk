# RELEASE 1.2 ECO
# The patches in eco/ apply, in name order, to a copy of the released RTL,
# bench and model. The ECO's synthesis, layout stage and sign-off read the
# copy, and the released files stay as they are.
ECO := build/mvi_top_eco
RELEASED_TOP := build/mvi_top
RELEASED_REGION := build/mvi_region
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: eco-source

eco-source: $(ECO)/src/applied

$(ECO)/src/applied: $(ECO_PATCHES) $(ECO_SOURCES) flow/mvi_top_eco.mk
	@rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl tb model $(ECO)/src/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo $(ECO_PATCHES) > $@

# The patched RTL files, which the grade's top synthesizes.
$(ECO)/src/rtl/%.sv: $(ECO)/src/applied ;

# SYNTHESIS
# The released script with the released top's settings, on the patched copy.
$(ECO)/synth.v: $(ECO)/src/applied designs/mvi_top_eco.json flow/synth.tcl
	@mkdir -p $(ECO)/logs
	DESIGN=mvi_top BUILD_DIR=$(ECO) \
	RTL_FILES="$(call design_field,mvi_top_eco,files)" RTL_INCLUDES="" \
	BLACKBOXES="$(mvi_top_BLACKBOXES)" SYNC_MODULES="$(mvi_top_SYNC_MODULES)" CLOCK_PERIOD_PS=$(mvi_top_CLOCK_PERIOD_PS) \
	$(YOSYS) -c flow/synth.tcl > $(ECO)/logs/1_synth.log 2>&1 || { tail -20 $(ECO)/logs/1_synth.log; exit 1; }
	@cat $(ECO)/reports/synth_cells.txt

# PATCH
# The cones of the registers that the patch changes, found against the
# released synthesis, with the released gates that they share.
$(ECO)/patch.txt: $(ECO)/synth.v $(RELEASED_TOP)/synth.v $(RELEASED_TOP)/final.v scripts/eco_patch.py rtl/mvi_region.sv
	@mkdir -p $(ECO)/reports
	python3 scripts/eco_patch.py --released $(RELEASED_TOP)/synth.v --patched $(ECO)/synth.v --layout $(RELEASED_TOP)/final.v \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--block-source rtl/mvi_region.sv --out $@ --report $(ECO)/reports/patch.txt

# LAYOUT
# One stage on the released routed top, timed against the released
# partition's final views, then the released finish and stream steps.
eco_stage = DESIGN=mvi_top BUILD_DIR=$(ECO) FLOW_DIR=flow THREADS=$(THREADS) \
	REGION_LIB=$(RELEASED_REGION)/views/mvi_region_slow.lib REGION_LIB_FAST=$(RELEASED_REGION)/views/mvi_region_fast.lib \
	$(OPENROAD) flow/$(1).tcl > $(ECO)/logs/$(2).log 2>&1 || { tail -20 $(ECO)/logs/$(2).log; exit 1; }

ECO_VIEWS := $(RELEASED_REGION)/views/mvi_region_slow.lib $(RELEASED_REGION)/views/mvi_region_fast.lib

$(ECO)/10_eco.odb $(ECO)/scan_chains.txt &: $(ECO)/patch.txt $(RELEASED_TOP)/final.odb $(RELEASED_TOP)/scan_chains.txt $(RELEASED_TOP)/rtl_cells.txt \
		flow/top_eco_patch.tcl flow/eco_procs.tcl flow/corners.tcl constraints/mvi_top/func.sdc $(ECO_VIEWS)
	CORNERS="slow fast" ECO_START=$(RELEASED_TOP)/final.odb ECO_PATCH=$(ECO)/patch.txt RTL_CELLS=$(RELEASED_TOP)/rtl_cells.txt \
		RELEASED_CHAINS=$(RELEASED_TOP)/scan_chains.txt $(call eco_stage,top_eco_patch,10_eco_patch)
	@cat $(ECO)/reports/eco_patch_summary.txt

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/10_eco.odb flow/top_finish.tcl flow/corners.tcl
	CORNERS="slow fast" SIGNOFF_SDC=constraints/mvi_top/func.sdc $(call eco_stage,top_finish,11_finish)
	@cat $(ECO)/reports/final_summary.txt

$(ECO)/final.gds: $(ECO)/final.def flow/top_stream.py $(RELEASED_REGION)/views/mvi_region.lef $(RELEASED_REGION)/final.gds
	$(PYTHON_EXE) flow/top_stream.py $(ECO)/final.def $(RELEASED_REGION)/views/mvi_region.lef $(RELEASED_REGION)/final.gds $@ \
		> $(ECO)/logs/12_stream.log 2>&1 || { tail -20 $(ECO)/logs/12_stream.log; exit 1; }
	@tail -3 $(ECO)/logs/12_stream.log

$(ECO)/route.png: $(ECO)/final.def flow/top_picture.py
	$(PYTHON_EXE) flow/top_picture.py $(ECO)/final.def $(RELEASED_REGION)/views/mvi_region.lef $@ routing \
		> $(ECO)/logs/route_picture.log 2>&1 || { tail -20 $(ECO)/logs/route_picture.log; exit 1; }

# CHAIN DESCRIPTION
# The stage writes the chain list with the new registers in place, and the
# description is traced on the ECO's netlist.
$(ECO)/scan_chains.json: $(ECO)/scan_chains.txt $(ECO)/final.v $(RELEASED_REGION)/scan_chains.txt $(RELEASED_REGION)/7_detail_place.v \
		constraints/mvi_top/shift.sdc scripts/scan_description.py scripts/scan_phases.tcl
	$(PYTHON_EXE) scripts/scan_description.py --design mvi_top --chains $(ECO)/scan_chains.txt --netlist $(ECO)/final.v \
		--shift-sdc constraints/mvi_top/shift.sdc --out $@ --region-chains $(RELEASED_REGION)/scan_chains.txt --region-netlist $(RELEASED_REGION)/7_detail_place.v

# HAND-OFF VIEWS
# As for the released top, each corner's Liberty view is written in a
# session of its own and reads the partition's view of the same corner.
eco_abstract = DESIGN=mvi_top BUILD_DIR=$(ECO) FLOW_DIR=flow THREADS=$(THREADS) SIGNOFF_SDC=constraints/mvi_top/func.sdc \
	$(OPENROAD) flow/abstract.tcl > $(ECO)/logs/$(1).log 2>&1 || { tail -20 $(ECO)/logs/$(1).log; exit 1; }

$(ECO)/views/mvi_top.lef: $(ECO)/final.odb flow/abstract.tcl flow/corners.tcl
	@mkdir -p $(@D)
	CORNERS=typ ABSTRACT=lef $(call eco_abstract,13_abstract_lef)

$(ECO)/views/mvi_top_%.lib: $(ECO)/final.odb $(ECO)/final.spef $(REGION)/views/mvi_region_%.lib \
		flow/abstract.tcl flow/corners.tcl constraints/mvi_top/func.sdc
	@mkdir -p $(@D)
	CORNERS=$* ABSTRACT=lib REGION_LIB=$(REGION)/views/mvi_region_$*.lib $(call eco_abstract,13_abstract_$*)

$(ECO)/views/mvi_top_%.sdc: constraints/mvi_top/%.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco eco-route eco-handoff

eco-route: $(ECO)/final.odb $(ECO)/final.gds $(ECO)/route.png

eco-handoff: $(ECO)/final.gds $(ECO)/final.v $(ECO)/final.spef $(ECO)/scan_chains.json $(ECO)/views/mvi_top.lef \
	$(foreach corner,slow typ fast,$(ECO)/views/mvi_top_$(corner).lib) \
	$(foreach mode,$(mvi_top_SDC_MODES),$(ECO)/views/mvi_top_$(mode).sdc)
