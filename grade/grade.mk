# speed grade 9600
# The grade's sources are the repository's rtl, tb, model and designs with both revisions' patches
# and then the grade's own applied, in a copy under build/9600/src. Its layouts stand under
# build/9600/<level>, built by the same stage scripts with the grade's constraints.
GRADE := 9600
GRADE_DIR := build/$(GRADE)
REVISION_CHAIN_$(GRADE) := eco1 eco2 $(GRADE)
PATCH_DIR_$(GRADE) := grade/$(GRADE)
GRADE_SOURCES := $(GRADE_DIR)/src/applied
GRADE_SLICE_VIEWS := $(GRADE_DIR)/scw_slice/scw_slice.lef $(foreach corner,$(CORNERS),$(GRADE_DIR)/scw_slice/scw_slice_$(corner).lib)

# files of a level in the grade's copy, read when the recipe runs
grade_files = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DIR)/src/designs/$(1).json)

.PHONY: grade-sources synth-slice-$(GRADE) synth-top-$(GRADE) place-slice-$(GRADE) place-top-$(GRADE)
grade-sources: $(GRADE_SOURCES)

# synthesis
synth-slice-$(GRADE): $(GRADE_DIR)/scw_slice/synth.v
synth-top-$(GRADE): $(GRADE_DIR)/scw_top/synth.v

$(GRADE_DIR)/scw_slice/synth.v: $(GRADE_SOURCES) constraints/scw_slice_$(GRADE).func.sdc tools/synth.tcl
	$(call synthesize,scw_slice,constraints/scw_slice_$(GRADE).func.sdc,$(call grade_files,scw_slice),,,)

# the grade's slice at each accepted forwarding window, as in make build/9600/scw_slice_fwd2/synth.v
$(GRADE_DIR)/scw_slice_fwd%/synth.v: $(GRADE_SOURCES) constraints/scw_slice_$(GRADE).func.sdc tools/synth.tcl
	$(call synthesize,scw_slice,constraints/scw_slice_$(GRADE).func.sdc,$(call grade_files,scw_slice),,,SCW_FWD_DEPTH=$*)

$(GRADE_DIR)/scw_top/synth.v: $(GRADE_SOURCES) constraints/scw_top_$(GRADE).func.sdc tools/synth.tcl $(GRADE_DIR)/scw_slice/scw_slice_SS.lib
	$(call synthesize,scw_top,constraints/scw_top_$(GRADE).func.sdc,$(call grade_files,scw_top),scw_slice,$(GRADE_DIR)/scw_slice/scw_slice_SS.lib,)

# layout stages, as in flow/flow.mk, with the grade's folders and constraints
define run_grade_stage
	mkdir -p $(GRADE_DIR)/$(1)
	env LEVEL=$(1) BUILD_DIR=$(GRADE_DIR)/$(1) SLICE_DIR=$(GRADE_DIR)/scw_slice SDC=constraints/$(1)_$(GRADE).func.sdc \
	    PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) $(3) $(PNR) flow/$(2).tcl > $(GRADE_DIR)/$(1)/$(4).log 2>&1 \
	    || { tail -30 $(GRADE_DIR)/$(1)/$(4).log; exit 1; }
endef

.PRECIOUS: $(GRADE_DIR)/%/1_floorplan.odb $(GRADE_DIR)/%/2_place.odb $(GRADE_DIR)/%/3_cts.odb $(GRADE_DIR)/%/4_route.odb \
	$(GRADE_DIR)/%/5_power.odb $(GRADE_DIR)/%/6_final.odb

place-slice-$(GRADE): $(GRADE_DIR)/scw_slice/2_place.def
place-top-$(GRADE): $(GRADE_DIR)/scw_top/2_place.def

$(GRADE_DIR)/scw_slice/1_floorplan.odb $(GRADE_DIR)/scw_slice/1_floorplan.def &: $(GRADE_DIR)/scw_slice/synth.v $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS)
	$(call run_grade_stage,scw_slice,floorplan,,1_floorplan)

$(GRADE_DIR)/scw_top/1_floorplan.odb $(GRADE_DIR)/scw_top/1_floorplan.def &: $(GRADE_DIR)/scw_top/synth.v $(GRADE_SLICE_VIEWS) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS)
	$(call run_grade_stage,scw_top,floorplan,,1_floorplan)

$(GRADE_DIR)/%/2_place.odb $(GRADE_DIR)/%/2_place.def $(GRADE_DIR)/%/2_place.v &: $(GRADE_DIR)/%/1_floorplan.odb constraints/%_$(GRADE).func.sdc $(FLOW_COMMON) $(PLACE_SCRIPTS)
	$(call run_grade_stage,$*,place,,2_place)
	grep -E '^(wns|tns|Design area|scan_stitch:|spares:|\[INFO GRT-90(10|11)\])' $(GRADE_DIR)/$*/2_place.log || true

$(GRADE_DIR)/%/3_cts.odb $(GRADE_DIR)/%/3_cts.def &: $(GRADE_DIR)/%/2_place.odb constraints/%_$(GRADE).func.sdc $(FLOW_COMMON) flow/cts.tcl flow/clock_tree.tcl flow/scan_order.tcl
	$(call run_grade_stage,$*,cts,TIMING_CORNERS="$(REPAIR_CORNERS)",3_cts)
	grep -E '^(cts:|wns|tns|worst slack)' $(GRADE_DIR)/$*/3_cts.log || true

$(GRADE_DIR)/%/4_route.odb $(GRADE_DIR)/%/4_route.def &: $(GRADE_DIR)/%/3_cts.odb constraints/%_$(GRADE).func.sdc $(FLOW_COMMON) flow/route.tcl flow/clock_tree.tcl
	$(call run_grade_stage,$*,route,TIMING_CORNERS="$(REPAIR_CORNERS)",4_route)
	grep -E '^route:|GRT-90(10|11)' $(GRADE_DIR)/$*/4_route.log || true
	grep -E 'DRT-0199' $(GRADE_DIR)/$*/4_route.log | tail -1

$(GRADE_DIR)/%/5_power.odb: $(GRADE_DIR)/%/4_route.odb constraints/%_$(GRADE).func.sdc $(FLOW_COMMON) flow/power.tcl flow/clock_tree.tcl
	$(call run_grade_stage,$*,power,TIMING_CORNERS="$(REPAIR_CORNERS)",5_power)
	grep -E '^power: (swapped|before|after|register)' $(GRADE_DIR)/$*/5_power.log || true

$(GRADE_DIR)/%/6_final.odb $(GRADE_DIR)/%/6_final.def $(GRADE_DIR)/%/6_final.v $(GRADE_DIR)/%/6_final_SS.spef $(GRADE_DIR)/%/6_final_TT.spef $(GRADE_DIR)/%/6_final_FF.spef &: \
    $(GRADE_DIR)/%/5_power.odb constraints/%_$(GRADE).func.sdc $(FLOW_COMMON) flow/final.tcl
	$(call run_grade_stage,$*,final,TIMING_CORNERS="$(REPAIR_CORNERS)",6_final)
	grep -E '^final:' $(GRADE_DIR)/$*/6_final.log || true

# slice views, one session a corner; GRADE_SLICE_VIEW_STAGE=2_place gives placement views for a trial top
GRADE_SLICE_VIEW_STAGE ?= 6_final
GRADE_SLICE_VIEW_INPUTS = $(GRADE_DIR)/scw_slice/$(GRADE_SLICE_VIEW_STAGE).odb \
	$(if $(filter 2_place,$(GRADE_SLICE_VIEW_STAGE)),,$(GRADE_DIR)/scw_slice/$(GRADE_SLICE_VIEW_STAGE)_$*.spef)

$(GRADE_DIR)/scw_slice/scw_slice_%.lib: $$(GRADE_SLICE_VIEW_INPUTS) constraints/scw_slice_$(GRADE).func.sdc flow/abstract.tcl $(FLOW_COMMON)
	$(call run_grade_stage,scw_slice,abstract,CORNER=$* STAGE=$(GRADE_SLICE_VIEW_STAGE),abstract_$*)

$(GRADE_DIR)/scw_slice/scw_slice.lef: $(GRADE_DIR)/scw_slice/scw_slice_SS.lib

$(GRADE_DIR)/scw_top/scw_top_%.lib: $(GRADE_DIR)/scw_top/6_final.odb $(GRADE_DIR)/scw_top/6_final_%.spef constraints/scw_top_$(GRADE).func.sdc flow/abstract.tcl $(FLOW_COMMON)
	$(call run_grade_stage,scw_top,abstract,CORNER=$* STAGE=6_final,abstract_$*)

$(GRADE_DIR)/scw_top/scw_top.lef: $(GRADE_DIR)/scw_top/scw_top_SS.lib

# GDS, with the grade's routed slices at the top
$(GRADE_DIR)/scw_slice/6_final.gds: $(GRADE_DIR)/scw_slice/6_final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top scw_slice --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) --out $@ > $(GRADE_DIR)/scw_slice/gds.log 2>&1 \
	    || { tail -20 $(GRADE_DIR)/scw_slice/gds.log; exit 1; }
	cat $(GRADE_DIR)/scw_slice/gds.log

$(GRADE_DIR)/scw_top/6_final.gds: $(GRADE_DIR)/scw_top/6_final.def $(GRADE_DIR)/scw_slice/6_final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top scw_top --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS) $(GRADE_DIR)/scw_slice/scw_slice.lef,--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS) $(GRADE_DIR)/scw_slice/6_final.gds,--gds $(gds)) --out $@ > $(GRADE_DIR)/scw_top/gds.log 2>&1 \
	    || { tail -20 $(GRADE_DIR)/scw_top/gds.log; exit 1; }
	cat $(GRADE_DIR)/scw_top/gds.log
