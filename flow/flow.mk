# layout stages
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
CORNERS := SS TT FF
REPAIR_CORNERS := SS FF

FLOW_COMMON := flow/settings.tcl flow/read.tcl tools/layout.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pins.py
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
# stage outputs are kept even where make sees them as intermediate
.PRECIOUS: build/%/2_place.odb build/%/3_cts.odb build/%/3_cts.def build/%/4_route.odb build/%/4_route.def build/%/5_power.odb build/%/6_final.odb

# the base's top as sign-off, the checks and the views take it: release 1.2's frozen layout with the
# slave's reset fix, a metal-only ECO (eco/eco.mk)
BASE_ECO := eco_reset
BASE_TOP := build/$(BASE_ECO)/scw_top

SLICE_VIEWS := build/scw_slice/scw_slice.lef $(foreach corner,$(CORNERS),build/scw_slice/scw_slice_$(corner).lib)

define run_stage
	mkdir -p build/$(1)
	env LEVEL=$(1) PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) $(3) $(PNR) flow/$(2).tcl > build/$(1)/$(4).log 2>&1 \
	    || { tail -30 build/$(1)/$(4).log; exit 1; }
endef

# floorplan
build/scw_slice/1_floorplan.odb build/scw_slice/1_floorplan.def &: build/scw_slice/synth.v $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,scw_slice,floorplan,,1_floorplan)

build/scw_top/1_floorplan.odb build/scw_top/1_floorplan.def &: build/scw_top/synth.v $(SLICE_VIEWS) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,scw_top,floorplan,,1_floorplan)

# placement
build/%/2_place.odb build/%/2_place.def build/%/2_place.v &: build/%/1_floorplan.odb constraints/%.func.sdc $(FLOW_COMMON) $(PLACE_SCRIPTS)
	$(call run_stage,$*,place,,2_place)
	grep -E '^(wns|tns|Design area|scan_stitch:|spares:|\[INFO GRT-90(10|11)\])' build/$*/2_place.log || true

# slice views, one session a corner
# They come from the routed slice; SLICE_VIEW_STAGE=2_place gives placement views for an early top.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_INPUTS = build/scw_slice/$(SLICE_VIEW_STAGE).odb \
	$(if $(filter 2_place,$(SLICE_VIEW_STAGE)),,build/scw_slice/$(SLICE_VIEW_STAGE)_$*.spef)

.SECONDEXPANSION:
build/scw_slice/scw_slice_%.lib: $$(SLICE_VIEW_INPUTS) constraints/scw_slice.func.sdc flow/abstract.tcl $(FLOW_COMMON)
	$(call run_stage,scw_slice,abstract,CORNER=$* STAGE=$(SLICE_VIEW_STAGE),abstract_$*)

build/scw_slice/scw_slice.lef: build/scw_slice/scw_slice_SS.lib

# pictures
build/%/2_place.png: build/%/2_place.def flow/picture.tcl
	env LEVEL=$* STAGE=2_place FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > build/$*/picture.log 2>&1 < /dev/null \
	    || { tail -20 build/$*/picture.log; exit 1; }

build/%/6_final.png: build/%/6_final.def flow/picture.tcl
	env LEVEL=$* STAGE=6_final FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > build/$*/picture_final.log 2>&1 < /dev/null \
	    || { tail -20 build/$*/picture_final.log; exit 1; }

# picture of the base's routed top, with the reset fix, for the README
doc/images/scw_top.png: $(BASE_TOP)/6_final.def flow/picture.tcl
	mkdir -p $(@D)
	env LEVEL=scw_top STAGE=6_final BUILD_DIR=$(BASE_TOP) WIDTH=1000 IMAGE=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BASE_TOP)/picture_readme.log 2>&1 < /dev/null \
	    || { tail -20 $(BASE_TOP)/picture_readme.log; exit 1; }

# picture of the whole strip from the merged GDS, with the cells inside the slices
# STRIP_GDS and STRIP_IMAGE draw a revision's GDS the same way.
STRIP_GDS ?= $(BASE_TOP)/6_final.gds
STRIP_IMAGE ?= doc/images/scw_strip.png
$(STRIP_IMAGE): $(STRIP_GDS) flow/strip_picture.py
	mkdir -p $(@D)
	$(PYTHON) flow/strip_picture.py --gds $< --top scw_top $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    --blank 'FILLER*' --blank 'TAPCELL*' --register 'SDF*' --register 'DFF*' --register 'ICG*' \
	    --width 1200 --out $@ > $(<D)/strip_picture.log 2>&1 \
	    || { tail -20 $(<D)/strip_picture.log; exit 1; }
	cat $(<D)/strip_picture.log

# picture of the routed slice for the run records
runs/images/scw_slice_final.png: build/scw_slice/6_final.def flow/picture.tcl
	mkdir -p $(@D)
	env LEVEL=scw_slice STAGE=6_final WIDTH=500 IMAGE=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > build/scw_slice/picture_record.log 2>&1 < /dev/null \
	    || { tail -20 build/scw_slice/picture_record.log; exit 1; }

# pictures of the base's routed top, and of each level's spares, for the run records
runs/images/scw_top_final.png: $(BASE_TOP)/6_final.def flow/picture.tcl
	mkdir -p $(@D)
	env LEVEL=scw_top STAGE=6_final BUILD_DIR=$(BASE_TOP) WIDTH=1600 IMAGE=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BASE_TOP)/picture_record.log 2>&1 < /dev/null \
	    || { tail -20 $(BASE_TOP)/picture_record.log; exit 1; }

runs/images/%_spares.png: build/%/6_final.def flow/picture.tcl
	mkdir -p $(@D)
	grep -oE '^ *- spare_[a-z0-9]+_g[0-9]+_[0-9]+ ' $< | sed 's/^ *- //' > build/$*/spares.txt
	env LEVEL=$* STAGE=6_final IMAGE=build/$*/6_final_spares_whole.png MARK_FILE=build/$*/spares.txt ZOOM_IMAGE=$@ \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > build/$*/picture_spares.log 2>&1 < /dev/null || { tail -20 build/$*/picture_spares.log; exit 1; }
	grep '^picture:' build/$*/picture_spares.log

# floorplan and scan targets
.PHONY: check-targets pictures
check-targets: build/$(LEVEL)/2_place.def
	$(PYTHON) tests/check_floorplan.py --level $(LEVEL) --build build/$(LEVEL)

# the same check with the slice's signal layers raised to M7, which must fail
.PHONY: check-targets-broken
check-targets-broken: build/scw_slice/2_place.def
	! $(PYTHON) tests/check_floorplan.py --level scw_slice --build build/scw_slice --settings flow/settings.tcl \
	    --settings tests/cases/floorplan_signal_layers.tcl > build/scw_slice/targets_broken.log 2>&1
	grep '^FAIL' build/scw_slice/targets_broken.log

pictures: build/scw_slice/2_place.png build/scw_top/2_place.png build/scw_slice/6_final.png build/scw_top/6_final.png

# bump sources of the top
signoff/scw_top.sources.toml: build/scw_top/1_floorplan.def flow/bumps.py flow/settings.tcl
	$(PYTHON) flow/bumps.py --supply build/scw_top/supply_shapes.txt --def $< --out $@

# clock tree, repaired at the slow and fast corners
build/%/3_cts.odb build/%/3_cts.def &: build/%/2_place.odb constraints/%.func.sdc $(FLOW_COMMON) flow/cts.tcl flow/clock_tree.tcl flow/scan_order.tcl
	$(call run_stage,$*,cts,TIMING_CORNERS="$(REPAIR_CORNERS)",3_cts)
	grep -E '^(cts:|wns|tns|worst slack)' build/$*/3_cts.log || true

# global and detailed route
build/%/4_route.odb build/%/4_route.def &: build/%/3_cts.odb constraints/%.func.sdc $(FLOW_COMMON) flow/route.tcl flow/clock_tree.tcl
	$(call run_stage,$*,route,TIMING_CORNERS="$(REPAIR_CORNERS)",4_route)
	grep -E '^route:|GRT-90(10|11)' build/$*/4_route.log || true
	grep -E 'DRT-0199' build/$*/4_route.log | tail -1

# threshold voltages raised where slack allows, on the routed wires
build/%/5_power.odb: build/%/4_route.odb constraints/%.func.sdc $(FLOW_COMMON) flow/power.tcl flow/clock_tree.tcl
	$(call run_stage,$*,power,TIMING_CORNERS="$(REPAIR_CORNERS)",5_power)
	grep -E '^power: (swapped|before|after|register)' build/$*/5_power.log || true

# fill, final database, netlist and parasitics
build/%/6_final.odb build/%/6_final.def build/%/6_final.v build/%/6_final_SS.spef build/%/6_final_TT.spef build/%/6_final_FF.spef &: \
    build/%/5_power.odb constraints/%.func.sdc $(FLOW_COMMON) flow/final.tcl
	$(call run_stage,$*,final,TIMING_CORNERS="$(REPAIR_CORNERS)",6_final)
	grep -E '^final:' build/$*/6_final.log || true

# final timing report, one session a mode and corner with that corner's Liberty and parasitics
# The stem is the database without .odb, so that a revision reports on its own layout, as in
# make timing-report LEVEL=scw_top REPORT_BUILD=build/eco1/scw_top. No database depends on it.
REPORT_MODES := func shift
REPORT_BUILD ?= build/$(LEVEL)
REPORT_STAGE ?= 6_final
REPORT_FILES = $(foreach corner,$(CORNERS),$(REPORT_BUILD)/$(REPORT_STAGE)_report_$(corner).txt)
report_level = $(notdir $(patsubst %/,%,$(dir $(1))))
report_inputs = $(foreach mode,$(REPORT_MODES),constraints/$(call report_level,$(1)).$(mode).sdc) \
	$(if $(filter scw_top,$(call report_level,$(1))),build/scw_slice/scw_slice.lef build/scw_slice/scw_slice_$(2).lib)

define report_rule
%_report_$(1).txt: %.odb %_$(1).spef $$$$(call report_inputs,$$$$*,$(1)) flow/report.tcl flow/report_summary.py $(FLOW_COMMON)
	rm -f $$@
	for mode in $(REPORT_MODES); do \
	    env -u TIMING_CORNERS LEVEL=$$(call report_level,$$*) BUILD_DIR=$$(*D) STAGE=$$(*F) CORNER=$(1) MODE=$$$$mode \
	        FLOW_HOME=$(FLOW_HOME) $(PNR) flow/report.tcl > $$*_report_$(1)_$$$$mode.log 2>&1 \
	        || { tail -30 $$*_report_$(1)_$$$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(REPORT_MODES),$$*_report_$(1)_$(mode).log) | { grep '^report:' || true; } > $$@.part
	$(PYTHON) flow/report_summary.py $$@.part > /dev/null
	mv $$@.part $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call report_rule,$(corner))))

.PHONY: timing-report
timing-report: $(REPORT_FILES)
	$(PYTHON) flow/report_summary.py $^

# GDS, with the kit's cells and at the top the routed slices
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

build/scw_slice/6_final.gds: build/scw_slice/6_final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top scw_slice --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) --out $@ > build/scw_slice/gds.log 2>&1 \
	    || { tail -20 build/scw_slice/gds.log; exit 1; }
	cat build/scw_slice/gds.log

build/scw_top/6_final.gds: build/scw_top/6_final.def build/scw_slice/6_final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top scw_top --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS) build/scw_slice/scw_slice.lef,--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS) build/scw_slice/6_final.gds,--gds $(gds)) --out $@ > build/scw_top/gds.log 2>&1 \
	    || { tail -20 build/scw_top/gds.log; exit 1; }
	cat build/scw_top/gds.log
