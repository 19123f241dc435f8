THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy
EQUIV := eqcheck

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
SRAM_LIBS := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib

# synthesis
# the top takes the slice as a black box, timed by the slice's slow view
SLICE_SLOW_VIEW := build/scw_slice/scw_slice_SS.lib

define synthesize
	mkdir -p $(@D)
	env SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(2) \
	    SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="$(4)" SYNTH_BLOCK_LIBS="$(5)" SYNTH_DEFINES="$(6)" \
	    $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[FLOW-04)' $(@D)/synth.log || true
endef

build/scw_slice/synth.v: $(SLICE_FILES) constraints/scw_slice.func.sdc tools/synth.tcl
	$(call synthesize,scw_slice,constraints/scw_slice.func.sdc,$(SLICE_FILES),,,)

build/scw_slice_fwd%/synth.v: $(SLICE_FILES) constraints/scw_slice.func.sdc tools/synth.tcl
	$(call synthesize,scw_slice,constraints/scw_slice.func.sdc,$(SLICE_FILES),,,SCW_FWD_DEPTH=$*)

# the frozen top of the base's layout, from release 1.2's sources (eco/eco.mk)
build/scw_top/synth.v: build/frozen/src/applied constraints/scw_top.func.sdc tools/synth.tcl $(SLICE_SLOW_VIEW)
	$(call synthesize,scw_top,constraints/scw_top.func.sdc,$(addprefix build/frozen/src/,$(TOP_FILES)),scw_slice,$(SLICE_SLOW_VIEW),)

# a revision's top, and the base's with the reset fix, from its copy of the sources, for the equivalence of its layout
build/eco%/scw_top/synth.v: build/eco%/src/applied constraints/scw_top.func.sdc tools/synth.tcl $(SLICE_SLOW_VIEW)
	$(call synthesize,scw_top,constraints/scw_top.func.sdc,$(addprefix build/eco$*/src/,$(TOP_FILES)),scw_slice,$(SLICE_SLOW_VIEW),)

# simulation, as in $(call simulate,top,file list,options and plusargs,log)
# a netlist run takes the kit's cell models and -nospecify among its options
define simulate
	$(SIM) sim --threads $(THREADS) --top $(1) -f $(2) $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# equivalence against the RTL
# the checker refuses inputs in its own folder and paths through links, so it runs in the real folder with inputs in in/
# the stitched chains drive the scan outputs that the RTL ties low, so both sides lose those ports and scan_en is held at 0
# with two clocks the control rule is off, so glitches and crossings are left to the crossing check
EQUIV_NETLIST ?= build/$(LEVEL)/synth.v
EQUIV_DIR = build/$(LEVEL)/equiv
EQUIV_SCAN_OUTPUTS_scw_slice := east_scan_out west_scan_ret_out
EQUIV_SCAN_OUTPUTS_scw_top := scan_out
EQUIV_CLOCKS_scw_slice := 'core_clk'
EQUIV_CLOCKS_scw_top := 'core_clk', 'fabric_clk'
EQUIV_BOXES_scw_top := scw_slice
EQUIV_FILES_scw_slice = $(SLICE_FILES)
EQUIV_FILES_scw_top = $(TOP_FILES)

define equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(LEVEL) $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	    $(foreach box,$(EQUIV_BOXES_$(LEVEL)),--blackbox $(box)) \
	    $(foreach port,$(EQUIV_SCAN_OUTPUTS_$(LEVEL)),--remove-port $(port)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_FILES_$(LEVEL)) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_SCAN_OUTPUTS_$(LEVEL)) > $(EQUIV_DIR)/in/net.v
	cp -r build/$(LEVEL)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(LEVEL)|g" -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$(LEVEL))|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	$(if $(filter scw_top,$(LEVEL)),echo "control_rule: off" >> $(EQUIV_DIR)/job.yaml)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Verdict|differen' run.log | tail -3; exit $$status
endef

# netlist simulation with the kit's cell views
SIM_NETLIST := -nospecify
sim_library = $(addprefix -v ,$(1))
