# speed grade 9600
# The grade's sources are the repository's rtl, tb, model and designs with both revisions' patches
# and then the grade's own applied, in a copy under build/9600/src. Its layouts stand under
# build/9600/<level>, built by the same stage scripts with the grade's constraints.
# The grade's top was signed off before the slave's reset fix, so it takes the fix as the base does:
# its layout in build/9600/scw_top is synthesized from the grade's sources with the fix's patch
# reversed (build/9600/frozen/src), and the same metal-only ECO writes the grade's top with the
# fix in build/9600/eco_reset/scw_top, which sign-off, the checks and the views take. The slice
# holds no part of the slave.
SPEED_GRADE := 9600
GRADE_DIR := build/$(SPEED_GRADE)
REVISION_CHAIN_$(SPEED_GRADE) := eco1 eco2 $(SPEED_GRADE)
PATCH_DIR_$(SPEED_GRADE) := grade/$(SPEED_GRADE)
REVISION_REVERSE_$(SPEED_GRADE)/frozen := $(BASE_ECO)
REVISION_CHAIN_$(SPEED_GRADE)/frozen := $(REVISION_CHAIN_$(SPEED_GRADE))
GRADE_SOURCES := $(GRADE_DIR)/src/applied
GRADE_FROZEN_SOURCES := $(GRADE_DIR)/frozen/src/applied
GRADE_TOP := $(GRADE_DIR)/$(BASE_ECO)/scw_top
GRADE_SETTINGS := grade/$(SPEED_GRADE)/settings.tcl
GRADE_FLOW_COMMON := $(FLOW_COMMON) $(GRADE_SETTINGS)
GRADE_SLICE_VIEWS := $(GRADE_DIR)/scw_slice/scw_slice.lef $(foreach corner,$(CORNERS),$(GRADE_DIR)/scw_slice/scw_slice_$(corner).lib)

# files of a level in the grade's copy, or in its frozen copy, read when the recipe runs
grade_files = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(or $(2),$(GRADE_DIR))/src/designs/$(1).json)

.PHONY: grade-sources synth-slice-$(SPEED_GRADE) synth-top-$(SPEED_GRADE) place-slice-$(SPEED_GRADE) place-top-$(SPEED_GRADE)
grade-sources: $(GRADE_SOURCES) $(GRADE_FROZEN_SOURCES)

# synthesis
synth-slice-$(SPEED_GRADE): $(GRADE_DIR)/scw_slice/synth.v
synth-top-$(SPEED_GRADE): $(GRADE_DIR)/scw_top/synth.v $(GRADE_TOP)/synth.v

$(GRADE_DIR)/scw_slice/synth.v: $(GRADE_SOURCES) constraints/scw_slice_$(SPEED_GRADE).func.sdc tools/synth.tcl
	$(call synthesize,scw_slice,constraints/scw_slice_$(SPEED_GRADE).func.sdc,$(call grade_files,scw_slice),,,)

# the grade's slice at each accepted forwarding window, as in make build/9600/scw_slice_fwd2/synth.v
$(GRADE_DIR)/scw_slice_fwd%/synth.v: $(GRADE_SOURCES) constraints/scw_slice_$(SPEED_GRADE).func.sdc tools/synth.tcl
	$(call synthesize,scw_slice,constraints/scw_slice_$(SPEED_GRADE).func.sdc,$(call grade_files,scw_slice),,,SCW_FWD_DEPTH=$*)

# the frozen top of the grade's layout, and the top with the reset fix for the equivalence of its ECO
$(GRADE_DIR)/scw_top/synth.v: $(GRADE_FROZEN_SOURCES) constraints/scw_top_$(SPEED_GRADE).func.sdc tools/synth.tcl $(GRADE_DIR)/scw_slice/scw_slice_SS.lib
	$(call synthesize,scw_top,constraints/scw_top_$(SPEED_GRADE).func.sdc,$(call grade_files,scw_top,$(GRADE_DIR)/frozen),scw_slice,$(GRADE_DIR)/scw_slice/scw_slice_SS.lib,)

$(GRADE_TOP)/synth.v: $(GRADE_SOURCES) constraints/scw_top_$(SPEED_GRADE).func.sdc tools/synth.tcl $(GRADE_DIR)/scw_slice/scw_slice_SS.lib
	$(call synthesize,scw_top,constraints/scw_top_$(SPEED_GRADE).func.sdc,$(call grade_files,scw_top),scw_slice,$(GRADE_DIR)/scw_slice/scw_slice_SS.lib,)

# layout stages, as in flow/flow.mk, with the grade's folders and constraints
define run_grade_stage
	mkdir -p $(GRADE_DIR)/$(1)
	env LEVEL=$(1) BUILD_DIR=$(GRADE_DIR)/$(1) SLICE_DIR=$(GRADE_DIR)/scw_slice SDC=constraints/$(1)_$(SPEED_GRADE).func.sdc \
	    GRADE_SETTINGS=$(GRADE_SETTINGS) PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) $(3) $(PNR) flow/$(2).tcl > $(GRADE_DIR)/$(1)/$(4).log 2>&1 \
	    || { tail -30 $(GRADE_DIR)/$(1)/$(4).log; exit 1; }
endef

.PRECIOUS: $(GRADE_DIR)/%/1_floorplan.odb $(GRADE_DIR)/%/2_place.odb $(GRADE_DIR)/%/3_cts.odb $(GRADE_DIR)/%/4_route.odb \
	$(GRADE_DIR)/%/5_power.odb $(GRADE_DIR)/%/6_final.odb $(GRADE_DIR)/%/6_final.def $(GRADE_DIR)/%/6_final.v \
	$(GRADE_DIR)/%/6_final_SS.spef $(GRADE_DIR)/%/6_final_TT.spef $(GRADE_DIR)/%/6_final_FF.spef

place-slice-$(SPEED_GRADE): $(GRADE_DIR)/scw_slice/2_place.def
place-top-$(SPEED_GRADE): $(GRADE_DIR)/scw_top/2_place.def

$(GRADE_DIR)/scw_slice/1_floorplan.odb $(GRADE_DIR)/scw_slice/1_floorplan.def &: $(GRADE_DIR)/scw_slice/synth.v $(GRADE_FLOW_COMMON) $(FLOORPLAN_SCRIPTS)
	$(call run_grade_stage,scw_slice,floorplan,,1_floorplan)

$(GRADE_DIR)/scw_top/1_floorplan.odb $(GRADE_DIR)/scw_top/1_floorplan.def &: $(GRADE_DIR)/scw_top/synth.v $(GRADE_SLICE_VIEWS) $(GRADE_FLOW_COMMON) $(FLOORPLAN_SCRIPTS)
	$(call run_grade_stage,scw_top,floorplan,,1_floorplan)

$(GRADE_DIR)/%/2_place.odb $(GRADE_DIR)/%/2_place.def $(GRADE_DIR)/%/2_place.v &: $(GRADE_DIR)/%/1_floorplan.odb constraints/%_$(SPEED_GRADE).func.sdc $(GRADE_FLOW_COMMON) $(PLACE_SCRIPTS)
	$(call run_grade_stage,$*,place,,2_place)
	grep -E '^(wns|tns|Design area|scan_stitch:|spares:|\[INFO GRT-90(10|11)\])' $(GRADE_DIR)/$*/2_place.log || true

$(GRADE_DIR)/%/3_cts.odb $(GRADE_DIR)/%/3_cts.def &: $(GRADE_DIR)/%/2_place.odb constraints/%_$(SPEED_GRADE).func.sdc $(GRADE_FLOW_COMMON) flow/cts.tcl flow/clock_tree.tcl flow/scan_order.tcl
	$(call run_grade_stage,$*,cts,TIMING_CORNERS="$(REPAIR_CORNERS)",3_cts)
	grep -E '^(cts:|wns|tns|worst slack)' $(GRADE_DIR)/$*/3_cts.log || true

$(GRADE_DIR)/%/4_route.odb $(GRADE_DIR)/%/4_route.def &: $(GRADE_DIR)/%/3_cts.odb constraints/%_$(SPEED_GRADE).func.sdc $(GRADE_FLOW_COMMON) flow/route.tcl flow/clock_tree.tcl
	$(call run_grade_stage,$*,route,TIMING_CORNERS="$(REPAIR_CORNERS)",4_route)
	grep -E '^route:|GRT-90(10|11)' $(GRADE_DIR)/$*/4_route.log || true
	grep -E 'DRT-0199' $(GRADE_DIR)/$*/4_route.log | tail -1

$(GRADE_DIR)/%/5_power.odb: $(GRADE_DIR)/%/4_route.odb constraints/%_$(SPEED_GRADE).func.sdc $(GRADE_FLOW_COMMON) flow/power.tcl flow/clock_tree.tcl
	$(call run_grade_stage,$*,power,TIMING_CORNERS="$(REPAIR_CORNERS)",5_power)
	grep -E '^power: (swapped|before|after|register)' $(GRADE_DIR)/$*/5_power.log || true

$(GRADE_DIR)/%/6_final.odb $(GRADE_DIR)/%/6_final.def $(GRADE_DIR)/%/6_final.v $(GRADE_DIR)/%/6_final_SS.spef $(GRADE_DIR)/%/6_final_TT.spef $(GRADE_DIR)/%/6_final_FF.spef &: \
    $(GRADE_DIR)/%/5_power.odb constraints/%_$(SPEED_GRADE).func.sdc $(GRADE_FLOW_COMMON) flow/final.tcl
	$(call run_grade_stage,$*,final,TIMING_CORNERS="$(REPAIR_CORNERS)",6_final)
	grep -E '^final:' $(GRADE_DIR)/$*/6_final.log || true

# slice views, one session a corner; GRADE_SLICE_VIEW_STAGE=2_place gives placement views for a trial top
GRADE_SLICE_VIEW_STAGE ?= 6_final
GRADE_SLICE_VIEW_INPUTS = $(GRADE_DIR)/scw_slice/$(GRADE_SLICE_VIEW_STAGE).odb \
	$(if $(filter 2_place,$(GRADE_SLICE_VIEW_STAGE)),,$(GRADE_DIR)/scw_slice/$(GRADE_SLICE_VIEW_STAGE)_$*.spef)

$(GRADE_DIR)/scw_slice/scw_slice_%.lib: $$(GRADE_SLICE_VIEW_INPUTS) constraints/scw_slice_$(SPEED_GRADE).func.sdc flow/abstract.tcl $(GRADE_FLOW_COMMON)
	$(call run_grade_stage,scw_slice,abstract,CORNER=$* STAGE=$(GRADE_SLICE_VIEW_STAGE),abstract_$*)

$(GRADE_DIR)/scw_slice/scw_slice.lef: $(GRADE_DIR)/scw_slice/scw_slice_SS.lib

$(GRADE_TOP)/scw_top_%.lib: $(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final_%.spef constraints/scw_top_$(SPEED_GRADE).func.sdc flow/abstract.tcl $(GRADE_FLOW_COMMON)
	env LEVEL=scw_top BUILD_DIR=$(GRADE_TOP) SLICE_DIR=$(GRADE_DIR)/scw_slice SDC=constraints/scw_top_$(SPEED_GRADE).func.sdc \
	    GRADE_SETTINGS=$(GRADE_SETTINGS) CORNER=$* STAGE=6_final FLOW_HOME=$(FLOW_HOME) $(PNR) flow/abstract.tcl \
	    > $(GRADE_TOP)/abstract_$*.log 2>&1 || { tail -30 $(GRADE_TOP)/abstract_$*.log; exit 1; }

$(GRADE_TOP)/scw_top.lef: $(GRADE_TOP)/scw_top_SS.lib

# the reset fix on the grade's routed top, as eco/eco.mk puts it on the base's
GRADE_ECO_LEFS := $(GRADE_DIR)/scw_slice/scw_slice.lef $(filter-out build/scw_slice/scw_slice.lef,$(ECO_LEFS))
.PRECIOUS: $(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final.def $(GRADE_TOP)/6_final.v \
	$(GRADE_TOP)/6_final_SS.spef $(GRADE_TOP)/6_final_TT.spef $(GRADE_TOP)/6_final_FF.spef

$(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final.def $(GRADE_TOP)/6_final.v \
$(GRADE_TOP)/6_final_SS.spef $(GRADE_TOP)/6_final_TT.spef $(GRADE_TOP)/6_final_FF.spef &: \
	$(GRADE_DIR)/scw_top/6_final.odb $(GRADE_DIR)/scw_top/6_final.v flow/$(BASE_ECO).tcl flow/$(BASE_ECO)_nets.py $(ECO_SCRIPTS) \
	$(GRADE_SETTINGS) $(GRADE_SLICE_VIEWS) $(GRADE_TOP)/synth.v
	mkdir -p $(GRADE_TOP)
	$(PYTHON) flow/$(BASE_ECO)_nets.py --netlist $(GRADE_DIR)/scw_top/6_final.v --reference $(GRADE_TOP)/synth.v \
	    --liberty $(ECO_LIBERTY) --lef $(GRADE_ECO_LEFS) \
	    --out $(GRADE_TOP)/$(BASE_ECO)_nets.tcl > $(GRADE_TOP)/eco_nets.log 2>&1 || { cat $(GRADE_TOP)/eco_nets.log; exit 1; }
	cat $(GRADE_TOP)/eco_nets.log
	env LEVEL=scw_top BUILD_DIR=$(GRADE_TOP) SLICE_DIR=$(GRADE_DIR)/scw_slice SDC=constraints/scw_top_$(SPEED_GRADE).func.sdc \
	    GRADE_SETTINGS=$(GRADE_SETTINGS) TIMING_CORNERS="$(REPAIR_CORNERS)" ECO=$(BASE_ECO) START_DB=$(GRADE_DIR)/scw_top/6_final.odb \
	    PYTHON=$(PYTHON) FLOW_HOME=$(FLOW_HOME) $(PNR) flow/$(BASE_ECO).tcl > $(GRADE_TOP)/6_final.log 2>&1 \
	    || { tail -30 $(GRADE_TOP)/6_final.log; exit 1; }
	grep -E '^$(BASE_ECO):' $(GRADE_TOP)/6_final.log || true

# GDS, with the grade's routed slices at the top
$(GRADE_DIR)/scw_slice/6_final.gds: $(GRADE_DIR)/scw_slice/6_final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top scw_slice --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) --out $@ > $(GRADE_DIR)/scw_slice/gds.log 2>&1 \
	    || { tail -20 $(GRADE_DIR)/scw_slice/gds.log; exit 1; }
	cat $(GRADE_DIR)/scw_slice/gds.log

$(GRADE_DIR)/scw_top/6_final.gds $(GRADE_TOP)/6_final.gds: %/6_final.gds: %/6_final.def $(GRADE_DIR)/scw_slice/6_final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top scw_top --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS) $(GRADE_DIR)/scw_slice/scw_slice.lef,--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS) $(GRADE_DIR)/scw_slice/6_final.gds,--gds $(gds)) --out $@ > $*/gds.log 2>&1 \
	    || { tail -20 $*/gds.log; exit 1; }
	cat $*/gds.log

# constraints and taps before routing, as make early-slice and early-top for the base
.PHONY: early-slice-$(SPEED_GRADE) early-top-$(SPEED_GRADE) signoff-slice-$(SPEED_GRADE) signoff-top-$(SPEED_GRADE)
early-slice-$(SPEED_GRADE): $(GRADE_DIR)/scw_slice/2_place.def
	$(SIGNOFF) run signoff/scw_slice_$(SPEED_GRADE).toml --early $< --out build/signoff/scw_slice_$(SPEED_GRADE).early

early-top-$(SPEED_GRADE): $(GRADE_TOP)/synth.v $(GRADE_SLICE_VIEWS)
	$(SIGNOFF) run signoff/scw_top_$(SPEED_GRADE).toml --early $< --out build/signoff/scw_top_$(SPEED_GRADE).early

# sign-off of both levels, slice first
signoff-slice-$(SPEED_GRADE): $(GRADE_DIR)/scw_slice/6_final.def $(GRADE_DIR)/scw_slice/6_final.gds
	$(SIGNOFF) run signoff/scw_slice_$(SPEED_GRADE).toml --out build/signoff/scw_slice_$(SPEED_GRADE)

signoff-top-$(SPEED_GRADE): signoff-slice-$(SPEED_GRADE) $(GRADE_TOP)/6_final.def $(GRADE_TOP)/6_final.gds $(GRADE_TOP)/synth.v $(GRADE_SOURCES)
	$(SIGNOFF) run signoff/scw_top_$(SPEED_GRADE).toml --out build/signoff/scw_top_$(SPEED_GRADE)

# final timing reports, as make timing-report for the base, one session a mode and corner
# The functional mode reads the grade's constraints, and shift mode the base's.
grade_report_inputs = constraints/$(1)_$(SPEED_GRADE).func.sdc constraints/$(1).shift.sdc \
	$(if $(filter scw_top,$(1)),$(GRADE_DIR)/scw_slice/scw_slice.lef $(GRADE_DIR)/scw_slice/scw_slice_$(2).lib)

define grade_report_rule
$(GRADE_DIR)/%_report_$(1).txt: $(GRADE_DIR)/%.odb $(GRADE_DIR)/%_$(1).spef $$$$(call grade_report_inputs,$$$$(call report_level,$$$$*),$(1)) \
    flow/report.tcl flow/report_summary.py $(GRADE_FLOW_COMMON)
	rm -f $$@
	for mode in $(REPORT_MODES); do \
	    env -u TIMING_CORNERS LEVEL=$$(call report_level,$$*) BUILD_DIR=$(GRADE_DIR)/$$(*D) SLICE_DIR=$(GRADE_DIR)/scw_slice \
	        SDC=constraints/$$(call report_level,$$*)_$(SPEED_GRADE).func.sdc STAGE=$$(*F) CORNER=$(1) MODE=$$$$mode \
	        FLOW_HOME=$(FLOW_HOME) $(PNR) flow/report.tcl > $(GRADE_DIR)/$$*_report_$(1)_$$$$mode.log 2>&1 \
	        || { tail -30 $(GRADE_DIR)/$$*_report_$(1)_$$$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(REPORT_MODES),$(GRADE_DIR)/$$*_report_$(1)_$(mode).log) | { grep '^report:' || true; } > $$@.part
	$(PYTHON) flow/report_summary.py $$@.part > /dev/null
	mv $$@.part $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call grade_report_rule,$(corner))))

.PHONY: timing-report-$(SPEED_GRADE)
timing-report-$(SPEED_GRADE): $(foreach level,scw_slice scw_top,$(foreach corner,$(CORNERS),$(GRADE_DIR)/$(level)/$(REPORT_STAGE)_report_$(corner).txt))
	$(foreach level,scw_slice scw_top,echo "$(level)"; $(PYTHON) flow/report_summary.py $(filter $(GRADE_DIR)/$(level)/%,$^) || exit 1;)

# pictures of both levels, placed and routed
.PHONY: pictures-$(SPEED_GRADE)
pictures-$(SPEED_GRADE): $(foreach level,scw_slice scw_top,$(GRADE_DIR)/$(level)/2_place.png $(GRADE_DIR)/$(level)/6_final.png)

define grade_picture_rule
$(GRADE_DIR)/%/$(1).png: $(GRADE_DIR)/%/$(1).def flow/picture.tcl
	env LEVEL=$$* STAGE=$(1) BUILD_DIR=$(GRADE_DIR)/$$* SLICE_DIR=$(GRADE_DIR)/scw_slice FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(GRADE_DIR)/$$*/picture_$(1).log 2>&1 < /dev/null \
	    || { tail -20 $(GRADE_DIR)/$$*/picture_$(1).log; exit 1; }
endef
$(foreach stage,2_place 6_final,$(eval $(call grade_picture_rule,$(stage))))

# floorplan and scan targets of a placed level, as make check-targets for the base
# The grade keeps the base's outline, pins and macro places, so the check holds those to the base's
# placed level and reports the utilization and the cell count, which the read data register raises.
.PHONY: check-targets-$(SPEED_GRADE) check-targets-$(SPEED_GRADE)-broken
check-targets-$(SPEED_GRADE): $(GRADE_DIR)/$(LEVEL)/2_place.def build/$(LEVEL)/2_place.def
	$(PYTHON) tests/check_floorplan.py --level $(LEVEL) --build $(GRADE_DIR)/$(LEVEL) --slice-build $(GRADE_DIR)/scw_slice \
	    --base-build build/$(LEVEL)

# the same check on a copy of the placed slice with one pin moved, which must fail the three pin checks and no other
GRADE_FLOORPLAN_BROKEN := $(CHECKS_DIR)/floorplan_$(SPEED_GRADE)_broken

check-targets-$(SPEED_GRADE)-broken: $(GRADE_DIR)/scw_slice/2_place.def build/scw_slice/2_place.def tests/cases/def_pin_moved.awk
	rm -rf $(GRADE_FLOORPLAN_BROKEN)
	mkdir -p $(GRADE_FLOORPLAN_BROKEN)
	cp $(GRADE_DIR)/scw_slice/1_floorplan.def $(GRADE_FLOORPLAN_BROKEN)/1_floorplan.def
	awk -f tests/cases/def_pin_moved.awk $< > $(GRADE_FLOORPLAN_BROKEN)/2_place.def
	! cmp -s $< $(GRADE_FLOORPLAN_BROKEN)/2_place.def
	! $(PYTHON) tests/check_floorplan.py --level scw_slice --build $(GRADE_FLOORPLAN_BROKEN) --base-build build/scw_slice \
	    > $(GRADE_FLOORPLAN_BROKEN).log
	grep '^FAIL' $(GRADE_FLOORPLAN_BROKEN).log
	diff <(grep '^FAIL' $(GRADE_FLOORPLAN_BROKEN).log | cut -d: -f1) <(printf 'FAIL %s\n' 'slice pin sides' 'slice pin order' 'pins at the placement')

# pins of each level's abstract against the base's, name, direction, layer, shape and place
# PIN_LEVELS=scw_slice with GRADE_SLICE_VIEW_STAGE=2_place compares a placed slice alone, as CI does.
# Each top's abstract comes from its layout with the reset fix.
PIN_LEVELS ?= scw_slice scw_top
PIN_DIR := $(CHECKS_DIR)/pins_$(SPEED_GRADE)
pin_base = $(if $(filter scw_top,$(1)),$(BASE_TOP),build/$(1))/$(1).lef
pin_grade = $(if $(filter scw_top,$(1)),$(GRADE_TOP),$(GRADE_DIR)/$(1))/$(1).lef

.PHONY: check-pins-$(SPEED_GRADE) check-pins-$(SPEED_GRADE)-broken
check-pins-$(SPEED_GRADE): $(foreach level,$(PIN_LEVELS),$(call pin_base,$(level)) $(call pin_grade,$(level))) tests/compare_pins.py
	status=0; \
	$(foreach level,$(PIN_LEVELS),$(PYTHON) tests/compare_pins.py $(call pin_base,$(level)) $(call pin_grade,$(level)) || status=1;) \
	exit $$status

# a copy of the slice's abstract with one pin moved must fail on that pin alone
check-pins-$(SPEED_GRADE)-broken: build/scw_slice/scw_slice.lef $(GRADE_DIR)/scw_slice/scw_slice.lef tests/compare_pins.py tests/cases/pin_moved.awk
	mkdir -p $(PIN_DIR)
	awk -f tests/cases/pin_moved.awk $(GRADE_DIR)/scw_slice/scw_slice.lef > $(PIN_DIR)/scw_slice_moved.lef
	! cmp -s $(GRADE_DIR)/scw_slice/scw_slice.lef $(PIN_DIR)/scw_slice_moved.lef
	$(PYTHON) tests/compare_pins.py build/scw_slice/scw_slice.lef $(GRADE_DIR)/scw_slice/scw_slice.lef > $(PIN_DIR)/scw_slice.log || true
	! $(PYTHON) tests/compare_pins.py build/scw_slice/scw_slice.lef $(PIN_DIR)/scw_slice_moved.lef > $(PIN_DIR)/scw_slice_moved.log
	grep '^FAIL east_busy: place' $(PIN_DIR)/scw_slice_moved.log
	diff <(grep '^FAIL' $(PIN_DIR)/scw_slice.log) <(grep '^FAIL' $(PIN_DIR)/scw_slice_moved.log | grep -v '^FAIL east_busy:')

# bump sources from the grade's top floorplan, which must equal the base's that its configuration includes
$(GRADE_DIR)/scw_top/scw_top.sources.toml: $(GRADE_DIR)/scw_top/1_floorplan.def flow/bumps.py flow/settings.tcl
	$(PYTHON) flow/bumps.py --supply $(GRADE_DIR)/scw_top/supply_shapes.txt --def $< --out $@

.PHONY: check-sources-$(SPEED_GRADE)
check-sources-$(SPEED_GRADE): $(GRADE_DIR)/scw_top/scw_top.sources.toml
	cmp $< signoff/scw_top.sources.toml

# pictures of the grade's routed levels for the run records
runs/images/scw_slice_$(SPEED_GRADE)_final.png: $(GRADE_DIR)/scw_slice/6_final.def flow/picture.tcl
	mkdir -p $(@D)
	env LEVEL=scw_slice STAGE=6_final BUILD_DIR=$(GRADE_DIR)/scw_slice SLICE_DIR=$(GRADE_DIR)/scw_slice WIDTH=500 IMAGE=$@ \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > $(GRADE_DIR)/scw_slice/picture_record.log 2>&1 < /dev/null || { tail -20 $(GRADE_DIR)/scw_slice/picture_record.log; exit 1; }

runs/images/scw_top_$(SPEED_GRADE)_final.png: $(GRADE_TOP)/6_final.def flow/picture.tcl
	mkdir -p $(@D)
	env LEVEL=scw_top STAGE=6_final BUILD_DIR=$(GRADE_TOP) SLICE_DIR=$(GRADE_DIR)/scw_slice WIDTH=1600 IMAGE=$@ \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > $(GRADE_TOP)/picture_record.log 2>&1 < /dev/null || { tail -20 $(GRADE_TOP)/picture_record.log; exit 1; }
