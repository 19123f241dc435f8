# layout stages
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
CORNERS := SS TT FF

FLOW_COMMON := flow/settings.tcl flow/read.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pins.py
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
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
build/scw_slice/scw_slice_%.lib: build/scw_slice/2_place.odb constraints/scw_slice.func.sdc flow/abstract.tcl $(FLOW_COMMON)
	$(call run_stage,scw_slice,abstract,CORNER=$*,abstract_$*)

build/scw_slice/scw_slice.lef: build/scw_slice/scw_slice_SS.lib

# pictures
build/%/2_place.png: build/%/2_place.def flow/picture.tcl
	env LEVEL=$* STAGE=2_place FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > build/$*/picture.log 2>&1 < /dev/null \
	    || { tail -20 build/$*/picture.log; exit 1; }

# floorplan and scan targets
.PHONY: check-targets pictures
check-targets: build/$(LEVEL)/2_place.def
	$(PYTHON) tests/check_floorplan.py --level $(LEVEL) --build build/$(LEVEL)

pictures: build/scw_slice/2_place.png build/scw_top/2_place.png

# bump sources of the top
signoff/scw_top.sources.toml: build/scw_top/1_floorplan.def flow/bumps.py flow/settings.tcl
	$(PYTHON) flow/bumps.py --supply build/scw_top/supply_shapes.txt --def $< --out $@
