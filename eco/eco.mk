# revisions of the frozen design
# Each revision's sources are the repository's rtl, tb, model and designs with the patches of
# every revision up to it applied, in a copy under build/<revision>/src.
#
# The base's layout is release 1.2's, a frozen routed database, and the slave's reset fix goes
# onto it as a metal-only ECO, eco_reset, like the revisions after it. The repository's rtl holds
# the fix. The frozen layout is synthesized from release 1.2's sources, the repository's with the
# fix's patch reversed, in build/frozen/src, so that make still rebuilds it byte for byte; its
# stages stay in build/scw_top. The base that sign-off, the checks and the views take is the
# patched layout in build/eco_reset/scw_top.
# BASE_ECO and BASE_TOP stand in flow/flow.mk, which the checks read before this file.
REVISIONS := eco1 eco2
LAYOUT_ECOS := $(BASE_ECO) $(REVISIONS)
REVISION_CHAIN_eco_reset :=
# release 1.2's sources: the reverse patches come off first, then the chain goes on
REVISION_REVERSE_frozen := $(BASE_ECO)
REVISION_CHAIN_frozen :=
REVISION_CHAIN_eco1 := eco1
REVISION_CHAIN_eco2 := eco1 eco2
REVISION_INPUTS := $(shell find rtl tb model designs -type f -not -name '*.pyc')
# a chain's patches stand in eco/<name>, or where PATCH_DIR_<name> says
patch_dir = $(or $(PATCH_DIR_$(1)),eco/$(1))

.SECONDEXPANSION:
build/%/src/applied: $(REVISION_INPUTS) $$(foreach revision,$$(REVISION_REVERSE_$$*) $$(REVISION_CHAIN_$$*),$$(sort $$(wildcard $$(call patch_dir,$$(revision))/*.patch))) eco/revision_paths.py
	rm -rf build/$*/src
	mkdir -p build/$*/src
	cp -r rtl tb model designs build/$*/src/
	find build/$*/src -name '__pycache__' -prune -exec rm -rf {} +
	for directory in $(foreach revision,$(REVISION_REVERSE_$*),$(call patch_dir,$(revision))); do \
	    for patch in $$(ls $$directory/*.patch | sort -r); do \
	        patch -R -d build/$*/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	    done; \
	done
	for directory in $(foreach revision,$(REVISION_CHAIN_$*),$(call patch_dir,$(revision))); do \
	    for patch in $$(ls $$directory/*.patch | sort); do \
	        patch -d build/$*/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	    done; \
	done
	$(PYTHON) eco/revision_paths.py build/$*/src
	touch $@

.PHONY: revision-sources
revision-sources: $(foreach revision,$(LAYOUT_ECOS) frozen,build/$(revision)/src/applied)

# testbench of a revision, as the sign-off command runs it
.PHONY: revision-bench
revision-bench: build/$(REVISION)/src/applied
	$(SIGNOFF) run signoff/scw_top_$(REVISION).toml --only lock,design,bench --out build/signoff/scw_top_$(REVISION).bench

# revision layouts
# Each revision is a script on the routed top of the one before it. The nets that a patch joins
# are found by their function in that layout's netlist.
ECO_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib.gz))) \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)
ECO_LEFS := build/scw_slice/scw_slice.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
ECO_START_eco_reset := build/scw_top
# the reset fix's net finder holds the patched netlist to the synthesis of the fixed RTL
ECO_NETS_INPUTS_eco_reset := $(BASE_TOP)/synth.v
ECO_NETS_ARGS_eco_reset := --reference $(BASE_TOP)/synth.v
ECO_START_eco1 := $(BASE_TOP)
ECO_START_eco2 := build/eco1/scw_top
ECO_SCRIPTS := flow/eco.tcl flow/eco_nets.py $(FLOW_COMMON)
.PRECIOUS: build/eco%/scw_top/6_final.odb build/eco%/scw_top/6_final.def build/eco%/scw_top/6_final.v \
	build/eco%/scw_top/6_final_SS.spef build/eco%/scw_top/6_final_TT.spef build/eco%/scw_top/6_final_FF.spef

build/eco%/scw_top/6_final.odb build/eco%/scw_top/6_final.def build/eco%/scw_top/6_final.v \
build/eco%/scw_top/6_final_SS.spef build/eco%/scw_top/6_final_TT.spef build/eco%/scw_top/6_final_FF.spef &: \
	$$(ECO_START_eco$$*)/6_final.odb $$(ECO_START_eco$$*)/6_final.v flow/eco$$*.tcl flow/eco$$*_nets.py $(ECO_SCRIPTS) $(SLICE_VIEWS) \
	$$(ECO_NETS_INPUTS_eco$$*)
	mkdir -p build/eco$*/scw_top
	$(PYTHON) flow/eco$*_nets.py --netlist $(ECO_START_eco$*)/6_final.v $(ECO_NETS_ARGS_eco$*) --liberty $(ECO_LIBERTY) --lef $(ECO_LEFS) \
	    --out build/eco$*/scw_top/eco$*_nets.tcl > build/eco$*/scw_top/eco_nets.log 2>&1 || { cat build/eco$*/scw_top/eco_nets.log; exit 1; }
	cat build/eco$*/scw_top/eco_nets.log
	$(call run_stage,scw_top,eco$*,TIMING_CORNERS="$(REPAIR_CORNERS)" ECO=eco$* START_DB=$(ECO_START_eco$*)/6_final.odb BUILD_DIR=build/eco$*/scw_top,../eco$*/scw_top/6_final)
	grep -E '^eco$*:' build/eco$*/scw_top/6_final.log || true

# the patched layout against the resynthesized revision, register by register
.PHONY: revision-compare
revision-compare: build/$(REVISION)/scw_top/6_final.v build/$(REVISION)/scw_top/synth.v
	$(PYTHON) flow/eco_nets.py --liberty $(ECO_LIBERTY) --lef $(ECO_LEFS) --ignore 'scan_out*' \
	    --compare build/$(REVISION)/scw_top/6_final.v build/$(REVISION)/scw_top/synth.v

build/eco%/scw_top/6_final.gds: build/eco%/scw_top/6_final.def build/scw_slice/6_final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $< --top scw_top --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS) build/scw_slice/scw_slice.lef,--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS) build/scw_slice/6_final.gds,--gds $(gds)) --out $@ > build/eco$*/scw_top/gds.log 2>&1 \
	    || { tail -20 build/eco$*/scw_top/gds.log; exit 1; }
	cat build/eco$*/scw_top/gds.log

# sign-off of a revision, after the slice's
.PHONY: signoff-revision
signoff-revision: build/$(REVISION)/scw_top/6_final.def build/$(REVISION)/scw_top/6_final.gds build/$(REVISION)/scw_top/synth.v build/$(REVISION)/src/applied
	$(SIGNOFF) run signoff/scw_top_$(REVISION).toml --out build/signoff/scw_top_$(REVISION)

# pictures of the spares that each revision used, for their run records
runs/images/%_cells.png: build/%/scw_top/6_final.def flow/picture.tcl
	mkdir -p $(@D)
	env LEVEL=scw_top STAGE=6_final BUILD_DIR=build/$*/scw_top IMAGE=build/$*/scw_top/6_final.png \
	    MARK_FILE=build/$*/scw_top/spares_used.txt ZOOM_IMAGE=$@ \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > build/$*/scw_top/picture.log 2>&1 < /dev/null || { tail -20 build/$*/scw_top/picture.log; exit 1; }
	grep '^picture:' build/$*/scw_top/picture.log

# layers whose masks a revision changes, from the base's GDS and the revision's, layer by layer;
# REVISION=eco_reset compares the base's patched layout with the frozen one
MASK_BASE = $(if $(filter $(BASE_ECO),$(REVISION)),build/scw_top,$(BASE_TOP))
.PHONY: mask-layers
mask-layers: $(MASK_BASE)/6_final.gds build/$(REVISION)/scw_top/6_final.gds flow/mask_layers.py
	$(PYTHON) flow/mask_layers.py --base $(MASK_BASE)/6_final.gds --revision build/$(REVISION)/scw_top/6_final.gds \
	    --top scw_top --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
