# own checks of the targets, the scan chains and flat timing
# CHECK_STAGE=2_place runs them on the placed levels, the default on the final ones.
# REVISION=eco1 runs them on that revision's top with the base's slice, which every revision shares.
# GRADE=9600 runs them on that speed grade's slice and top, with its constraints and sources.
CHECK_STAGE ?= 6_final
REVISION ?=
GRADE ?=
CHECKS_DIR := build/checks
CHECK_RUN = $(if $(REVISION),$(REVISION)_)$(if $(GRADE),$(GRADE)_)$(CHECK_STAGE)
SCAN_DIR = $(CHECKS_DIR)/scan_$(CHECK_RUN)
FLAT_DIR = $(CHECKS_DIR)/flat_$(CHECK_RUN)

# revision and grade inputs
# A revision's or the grade's layout and sources are not prerequisites here, so that a check never
# starts a layout run or repatches the sources. They are tested for in the recipe instead, and a
# missing one fails. The grade carries both revisions, so it takes no REVISION.
LEVELS_BUILD = build$(if $(GRADE),/$(GRADE))
SLICE_BUILD = $(LEVELS_BUILD)/scw_slice
# the base's and the grade's final tops are their frozen layouts with the reset fix (eco/eco.mk,
# grade/grade.mk); their placement is the frozen one
TOP_BUILD = $(if $(REVISION),build/$(REVISION)/scw_top,$(if $(filter 6_final,$(CHECK_STAGE)),$(if $(GRADE),$(GRADE_TOP),$(BASE_TOP)),build/$(if $(GRADE),$(GRADE)/)scw_top))
TOP_SIGNOFF = build/signoff/scw_top$(if $(REVISION),_$(REVISION))
PATCHED_SOURCES = $(if $(GRADE),build/$(GRADE)/src/,$(if $(REVISION),build/$(REVISION)/src/))
top_input = $(if $(REVISION)$(GRADE),,$(TOP_BUILD)/$(CHECK_STAGE).$(1))
slice_input = $(if $(GRADE),,build/scw_slice/$(CHECK_STAGE).$(1))
grade_input = $(if $(GRADE),$(1))

define check_inputs
	$(if $(filter-out $(REVISIONS),$(REVISION)),$(error REVISION=$(REVISION) is none of $(REVISIONS)))
	$(if $(filter-out $(SPEED_GRADE),$(GRADE)),$(error GRADE=$(GRADE) is not $(SPEED_GRADE)))
	$(if $(and $(REVISION),$(GRADE)),$(error grade $(GRADE) carries both revisions and takes no REVISION))
	$(if $(and $(REVISION),$(filter-out 6_final,$(CHECK_STAGE))),$(error revision $(REVISION) has a final layout only, not $(CHECK_STAGE)))
	$(if $(REVISION)$(GRADE),for file in $(1); do [ -f $$file ] || { echo "$$file does not exist"; exit 1; }; done)
endef

.PHONY: check-targets-all check-targets-cases cell-breakdown scan-shift scan-shift-slice scan-shift-top scan-shift-broken flat-timing

# targets that sign-off does not measure
# The floorplan check holds the outline, channels, utilization and each level's SLVT share at placement.
# A revision has no placement stage of its own and keeps the base's floorplan and placement, so
# the floorplan check reads the base's top there. The revision's final top gets the target check.
# The grade's floorplan check holds its outline, pins and macro places to the base's and reports its
# utilization. The target check finds each level's sign-off run under the level's name, so the
# grade's runs are linked under those names.
GRADE_SIGNOFF = $(CHECKS_DIR)/signoff_$(GRADE)

check-targets-all: $(call slice_input,def) $(call top_input,def)
	$(call check_inputs,$(TOP_BUILD)/$(CHECK_STAGE).def $(call grade_input,$(SLICE_BUILD)/$(CHECK_STAGE).def))
	$(if $(REVISION),@echo "note: the floorplan check reads build/scw_top and its placement that $(REVISION) keeps")
	$(if $(GRADE),mkdir -p $(GRADE_SIGNOFF) && for level in scw_slice scw_top; do \
	    ln -sfn ../../signoff/$${level}_$(GRADE) $(GRADE_SIGNOFF)/$$level || exit 1; done)
	status=0; \
	for level in scw_slice scw_top; do \
	    $(PYTHON) tests/check_floorplan.py --level $$level --build $(LEVELS_BUILD)/$$level \
	        $(if $(GRADE),--slice-build $(SLICE_BUILD) --base-build build/$$level) || status=1; \
	done; \
	$(PYTHON) tests/check_targets.py --stage $(CHECK_STAGE) --flat $(FLAT_DIR) \
	    --top-build $(TOP_BUILD) $(if $(GRADE),,--top-signoff $(TOP_SIGNOFF)) \
	    $(if $(GRADE),--build $(LEVELS_BUILD) --signoff $(GRADE_SIGNOFF)) || status=1; \
	exit $$status

# the target check on made-up levels in tests/cases/targets, which must fail exactly the listed items
TARGET_CASES := tests/cases/targets

check-targets-cases:
	mkdir -p $(CHECKS_DIR)
	for reports in signoff signoff_stale; do \
	    expected=$(TARGET_CASES)/expected$${reports#signoff}.txt; \
	    $(PYTHON) tests/check_targets.py --stage 6_final --build $(TARGET_CASES)/levels --signoff $(TARGET_CASES)/$$reports \
	        --flat $(TARGET_CASES)/flat > $(CHECKS_DIR)/targets_$$reports.log; \
	    status=$$?; \
	    cat $(CHECKS_DIR)/targets_$$reports.log; \
	    [ $$status -eq 1 ] || { echo "check_targets.py gave exit $$status on $$reports"; exit 1; }; \
	    diff <(grep '^FAIL' $(CHECKS_DIR)/targets_$$reports.log | cut -d: -f1) $$expected || exit 1; \
	done

# cell breakdown
# Every placed cell of both levels by the step that added it, read from each level's database.
BREAKDOWN_DIR = $(CHECKS_DIR)/breakdown_$(CHECK_STAGE)

# leakage and clock-pin power of each level's spares on its routed wires, at TT and SS
.PHONY: spare-power
spare-power: build/scw_slice/6_final.odb $(BASE_TOP)/6_final.odb
	mkdir -p $(BREAKDOWN_DIR)
	for level in scw_slice scw_top; do \
	    for corner in TT SS; do \
	        env LEVEL=$$level BUILD_DIR=$$([ $$level = scw_top ] && echo $(BASE_TOP) || echo build/$$level) CORNER=$$corner $(PNR) tests/spare_power.tcl > $(BREAKDOWN_DIR)/spare_power_$${level}_$$corner.log 2>&1 \
	            || { tail -20 $(BREAKDOWN_DIR)/spare_power_$${level}_$$corner.log; exit 1; }; \
	        grep '^spare_power:' $(BREAKDOWN_DIR)/spare_power_$${level}_$$corner.log; \
	    done; \
	done

cell-breakdown: build/scw_slice/$(CHECK_STAGE).odb build/scw_top/$(CHECK_STAGE).odb build/scw_slice/synth.v build/scw_top/synth.v
	mkdir -p $(BREAKDOWN_DIR)
	for level in scw_slice scw_top; do \
	    env LEVEL=$$level STAGE=$(CHECK_STAGE) OUT=$(BREAKDOWN_DIR)/$$level.cells $(PNR) tests/cell_breakdown.tcl \
	        > $(BREAKDOWN_DIR)/$$level.log 2>&1 || { tail -20 $(BREAKDOWN_DIR)/$$level.log; exit 1; }; \
	done
	$(PYTHON) tests/cell_breakdown.py --stage $(CHECK_STAGE) --cells $(BREAKDOWN_DIR) > $(BREAKDOWN_DIR)/breakdown.txt; \
	    status=$$?; cat $(BREAKDOWN_DIR)/breakdown.txt; exit $$status

# kit cell models
# The kit models only its RVT cells. LVT and SLVT cells have the same functions, so their models
# are copies under the other names.
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_CELL_MODELS)/empty.v
LOW_VT_MODELS := $(foreach vt,L SL,$(patsubst %.v,$(CHECKS_DIR)/cells/%_$(vt).v,$(notdir $(KIT_MODEL_FILES))))

$(CHECKS_DIR)/cells/%_L.v: $(KIT_CELL_MODELS)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells/%_SL.v: $(KIT_CELL_MODELS)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(CHECKS_DIR)/cells.f: $(LOW_VT_MODELS)
	$(if $(SIM_NETLIST),,$(error tools/tools.mk gives no SIM_NETLIST and sim_library for netlist runs))
	printf '%s\n' $(call sim_library,$(KIT_MODEL_FILES) $(LOW_VT_MODELS)) > $@

# scan shift
# Every chain is shifted with scan_en and scan_mode held at 1. The top runs with four copies of the
# slice's netlist of the same stage, and each run sums its chains against the scan flops of its netlists.
SCAN_SOURCES := rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_64x64.sv tests/scan_shift/scan_chain_check.sv
scan_flops = $$($(PYTHON) tests/scan_shift/count_flops.py $(1))

# run folder, testbench, netlists, scan flops
define shift_chains
	$(if $(SIM_NETLIST),,$(error tools/tools.mk gives no SIM_NETLIST for netlist runs))
	printf '%s\n' -f $(CHECKS_DIR)/cells.f $(SCAN_SOURCES) $(3) tests/scan_shift/$(2).sv > $(1)/files.f
	$(call simulate,$(2),$(1)/files.f,$(SIM_NETLIST) +scan_flops=$(4),$(1)/shift.log)
	grep -E '^(chain|scan flops)' $(1)/shift.log
	tail -1 $(1)/shift.log | grep -qx 'SCAN PASS'
endef

scan-shift: scan-shift-slice scan-shift-top

# netlists are copied first, so that a stage written meanwhile cannot change a run
scan-shift-slice: $(CHECKS_DIR)/cells.f $(call slice_input,v)
	$(call check_inputs,$(call grade_input,$(SLICE_BUILD)/$(CHECK_STAGE).v))
	rm -rf $(SCAN_DIR)/scw_slice
	mkdir -p $(SCAN_DIR)/scw_slice
	cp $(SLICE_BUILD)/$(CHECK_STAGE).v $(SCAN_DIR)/scw_slice/scw_slice.v
	$(call shift_chains,$(SCAN_DIR)/scw_slice,scan_shift_slice_tb,$(SCAN_DIR)/scw_slice/scw_slice.v,$(call scan_flops,$(SCAN_DIR)/scw_slice/scw_slice.v))

TOP_SCAN_DIR = $(SCAN_DIR)/scw_top
TOP_SCAN_FLOPS = $$(( $(call scan_flops,$(TOP_SCAN_DIR)/scw_top.v) + 4 * $(call scan_flops,$(TOP_SCAN_DIR)/scw_slice.v) ))

scan-shift-top: $(CHECKS_DIR)/cells.f $(call slice_input,v) $(call top_input,v)
	$(call check_inputs,$(TOP_BUILD)/$(CHECK_STAGE).v $(call grade_input,$(SLICE_BUILD)/$(CHECK_STAGE).v))
	rm -rf $(TOP_SCAN_DIR)
	mkdir -p $(TOP_SCAN_DIR)
	cp $(SLICE_BUILD)/$(CHECK_STAGE).v $(TOP_SCAN_DIR)/scw_slice.v
	cp $(TOP_BUILD)/$(CHECK_STAGE).v $(TOP_SCAN_DIR)/scw_top.v
	$(call shift_chains,$(TOP_SCAN_DIR),scan_shift_top_tb,$(TOP_SCAN_DIR)/scw_slice.v $(TOP_SCAN_DIR)/scw_top.v,$(TOP_SCAN_FLOPS))

# Chains broken on purpose must fail: one flop bypassed, which only the flop count shows, and one
# scan input moved to the flop's functional data.
scan-shift-broken: $(CHECKS_DIR)/cells.f $(call slice_input,v)
	$(call check_inputs,$(call grade_input,$(SLICE_BUILD)/$(CHECK_STAGE).v))
	for mode in skip cut; do \
	    rm -rf $(SCAN_DIR)/broken_$$mode && mkdir -p $(SCAN_DIR)/broken_$$mode || exit 1; \
	    $(PYTHON) tests/scan_shift/break_chain.py --netlist $(SLICE_BUILD)/$(CHECK_STAGE).v --mode $$mode \
	        --out $(SCAN_DIR)/broken_$$mode/scw_slice.v || exit 1; \
	    printf '%s\n' -f $(CHECKS_DIR)/cells.f $(SCAN_SOURCES) $(SCAN_DIR)/broken_$$mode/scw_slice.v \
	        tests/scan_shift/scan_shift_slice_tb.sv > $(SCAN_DIR)/broken_$$mode/files.f; \
	    flops=$$($(PYTHON) tests/scan_shift/count_flops.py $(SCAN_DIR)/broken_$$mode/scw_slice.v); \
	    if ( $(call simulate,scan_shift_slice_tb,$(SCAN_DIR)/broken_$$mode/files.f,$(SIM_NETLIST) +scan_flops=$$flops,$(SCAN_DIR)/broken_$$mode/shift.log) ) > /dev/null; then \
	        echo "broken chain ($$mode) was not found"; exit 1; \
	    fi; \
	    tail -1 $(SCAN_DIR)/broken_$$mode/shift.log | grep -qx 'SCAN FAIL' || exit 1; \
	    echo "broken chain ($$mode) found:"; grep -E '^ERROR' $(SCAN_DIR)/broken_$$mode/shift.log; \
	done

# flat timing
# Both levels' netlists of the stage, the top linked with four slices, each with its own parasitics, in every
# mode and corner, beside the top timed against the slice's view. Placed levels bring placement estimates.
FLAT_RUNS := $(foreach view,flat abstract,$(foreach mode,func shift,$(foreach corner,SS FF,$(view)_$(mode)_$(corner))))
flat_parasitics = $(if $(filter 2_place,$(CHECK_STAGE)),,$(foreach corner,SS FF,$(1)/$(CHECK_STAGE)_$(corner).spef))
FLAT_INPUTS = $(TOP_BUILD)/$(CHECK_STAGE).v $(call flat_parasitics,$(TOP_BUILD)) $(call grade_input,$(SLICE_BUILD)/$(CHECK_STAGE).v \
	$(call flat_parasitics,$(SLICE_BUILD)) $(SLICE_BUILD)/scw_slice.lef $(foreach corner,SS FF,$(SLICE_BUILD)/scw_slice_$(corner).lib))

# A grade's levels and functional constraints reach the scripts by their environment.
FLAT_ENV = $(if $(GRADE),SLICE_BUILD=$(SLICE_BUILD) SDC=constraints/scw_top_$(GRADE).func.sdc)

flat-timing: $(call slice_input,v) $(call top_input,v) $(if $(GRADE),,$(SLICE_VIEWS))
	$(call check_inputs,$(FLAT_INPUTS))
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(if $(filter 2_place,$(CHECK_STAGE)),for level in scw_slice scw_top; do \
	    env LEVEL=$$level BUILD_DIR=$(LEVELS_BUILD)/$$level SLICE_BUILD=$(SLICE_BUILD) OUT=$(FLAT_DIR) $(PNR) tests/estimate_parasitics.tcl > $(FLAT_DIR)/estimate_$$level.log 2>&1 \
	        || { tail -20 $(FLAT_DIR)/estimate_$$level.log; exit 1; }; \
	done)
	status=0; \
	for run in $(FLAT_RUNS); do \
	    set -- $$(echo $$run | tr _ ' '); \
	    env STAGE=$(CHECK_STAGE) VIEW=$$1 MODE=$$2 CORNER=$$3 TOP_BUILD=$(TOP_BUILD) $(FLAT_ENV) OUT=$(FLAT_DIR) $(PNR) tests/flat_timing.tcl \
	        > $(FLAT_DIR)/$$run.log 2>&1 || { tail -20 $(FLAT_DIR)/$$run.log; status=1; }; \
	    grep '^flat_timing:' $(FLAT_DIR)/$$run.log; \
	done; \
	$(PYTHON) tests/flat_summary.py --dir $(FLAT_DIR) || status=1; \
	exit $$status

# four-state reset check
# The top's unit testbench runs in four states, and its smoke run fails when a control output is
# still unknown ten cycles after both resets end. The broken run drops the reset of the contribution
# skid buffers' control flops in a copy of the RTL, and must fail. A revision or the grade runs the
# same testbench on its patched copy of rtl and tb.
XCHECK_DIR = $(CHECKS_DIR)/xcheck$(if $(REVISION),_$(REVISION))$(if $(GRADE),_$(GRADE))
XCHECK_FILES = $(if $(REVISION)$(GRADE),$(XCHECK_DIR)/files.f,tests/unit/scw_top_unit.f)
unit_files = sed -E 's\#^(rtl|tb)/\#$(PATCHED_SOURCES)\1/\#' tests/unit/scw_top_unit.f

.PHONY: x-check x-check-broken

x-check:
	$(call check_inputs,$(PATCHED_SOURCES)applied)
	mkdir -p $(XCHECK_DIR)
	$(if $(REVISION)$(GRADE),$(unit_files) > $(XCHECK_FILES))
	$(call simulate,scw_top_unit_tb,$(XCHECK_FILES),+test=smoke,$(XCHECK_DIR)/rtl.log)
	tail -1 $(XCHECK_DIR)/rtl.log
	grep -qx 'BENCH PASS' $(XCHECK_DIR)/rtl.log

x-check-broken:
	$(call check_inputs,$(PATCHED_SOURCES)applied)
	mkdir -p $(XCHECK_DIR)/broken
	sed '/if (core_rst) begin/,/end else begin/{/<= 1.b0;/d}' $(PATCHED_SOURCES)rtl/scw_skid.sv > $(XCHECK_DIR)/broken/scw_skid.sv
	! cmp -s $(PATCHED_SOURCES)rtl/scw_skid.sv $(XCHECK_DIR)/broken/scw_skid.sv
	$(unit_files) | sed 's#^$(PATCHED_SOURCES)rtl/scw_skid.sv$$#$(XCHECK_DIR)/broken/scw_skid.sv#' > $(XCHECK_DIR)/broken/files.f
	grep -q broken/scw_skid.sv $(XCHECK_DIR)/broken/files.f
	if ( $(call simulate,scw_top_unit_tb,$(XCHECK_DIR)/broken/files.f,+test=smoke,$(XCHECK_DIR)/broken/run.log) ) > /dev/null; then \
	    echo "the skid buffers without reset were not found"; exit 1; \
	fi
	grep 'control output unknown after reset' $(XCHECK_DIR)/broken/run.log

# flush barrier
# The unit testbench's barrier run ends a tile while back-to-back reads of one bank hold u_slice0's
# write-backs, so every credit is back at the router while the slice is still busy, and checks every
# flushed line. The broken run lets the credits alone open the barrier, in a copy of scw_top.sv, and
# must fail on the lines that the flush drains first. A revision or the grade runs both on its
# patched copy of rtl.
BARRIER_DIR = $(CHECKS_DIR)/barrier$(if $(REVISION),_$(REVISION))$(if $(GRADE),_$(GRADE))
BARRIER_TOP = $(PATCHED_SOURCES)rtl/scw_top.sv

.PHONY: barrier-check barrier-check-broken

barrier-check:
	$(call check_inputs,$(PATCHED_SOURCES)applied)
	mkdir -p $(BARRIER_DIR)
	$(unit_files) > $(BARRIER_DIR)/files.f
	$(call simulate,scw_top_unit_tb,$(BARRIER_DIR)/files.f,+test=barrier,$(BARRIER_DIR)/rtl.log)
	grep -E '^(flush of|[0-9]+ hits)' $(BARRIER_DIR)/rtl.log
	grep -qx 'BENCH PASS' $(BARRIER_DIR)/rtl.log

barrier-check-broken:
	$(call check_inputs,$(PATCHED_SOURCES)applied)
	mkdir -p $(BARRIER_DIR)/broken
	sed '/assign pipeline_quiet = /s/!chain_busy\[0\] && credits_full;/!chain_busy[0] || credits_full;/' $(BARRIER_TOP) \
	    > $(BARRIER_DIR)/broken/scw_top.sv
	test "$$(diff $(BARRIER_TOP) $(BARRIER_DIR)/broken/scw_top.sv | grep -c '^>')" = 1
	$(unit_files) | sed 's#^$(BARRIER_TOP)$$#$(BARRIER_DIR)/broken/scw_top.sv#' > $(BARRIER_DIR)/broken/files.f
	grep -q broken/scw_top.sv $(BARRIER_DIR)/broken/files.f
	if ( $(call simulate,scw_top_unit_tb,$(BARRIER_DIR)/broken/files.f,+test=barrier,$(BARRIER_DIR)/broken/run.log) ) > /dev/null; then \
	    echo "the barrier opened by the credits alone was not found"; exit 1; \
	fi
	grep -m2 'FAIL line for key .* wrong' $(BARRIER_DIR)/broken/run.log

# the same smoke run on the final netlists of the top and its four slices, in four states from
# unknown flops with the kit's cell models; scan_out is left out, since no reset clears the chains'
# last flops. The broken run takes the base's frozen top, whose slave never leaves an unknown state
# (its reset waited on the state it clears), and must fail on the AHB outputs.
XNET_DIR = $(XCHECK_DIR)/netlist
xnet_files = printf '%s\n' -f $(CHECKS_DIR)/cells.f $(PATCHED_SOURCES)rtl/scw_pkg.sv rtl/macros/fakeram7_64x256.sv \
	rtl/macros/fakeregfile_64x64.sv $(1)/scw_slice.v $(1)/scw_top.v tests/unit/scw_top_unit_tb.sv > $(1)/files.f

.PHONY: x-check-netlist x-check-netlist-broken

x-check-netlist: $(CHECKS_DIR)/cells.f $(call slice_input,v) $(call top_input,v)
	$(call check_inputs,$(TOP_BUILD)/$(CHECK_STAGE).v $(PATCHED_SOURCES)applied $(call grade_input,$(SLICE_BUILD)/$(CHECK_STAGE).v))
	rm -rf $(XNET_DIR)
	mkdir -p $(XNET_DIR)
	cp $(SLICE_BUILD)/$(CHECK_STAGE).v $(XNET_DIR)/scw_slice.v
	cp $(TOP_BUILD)/$(CHECK_STAGE).v $(XNET_DIR)/scw_top.v
	$(call xnet_files,$(XNET_DIR))
	$(call simulate,scw_top_unit_tb,$(XNET_DIR)/files.f,$(SIM_NETLIST) +netlist +test=smoke,$(XNET_DIR)/run.log)
	tail -1 $(XNET_DIR)/run.log
	grep -qx 'BENCH PASS' $(XNET_DIR)/run.log

x-check-netlist-broken: $(CHECKS_DIR)/cells.f build/scw_slice/6_final.v build/scw_top/6_final.v
	rm -rf $(XCHECK_DIR)/netlist_broken
	mkdir -p $(XCHECK_DIR)/netlist_broken
	cp build/scw_slice/6_final.v $(XCHECK_DIR)/netlist_broken/scw_slice.v
	cp build/scw_top/6_final.v $(XCHECK_DIR)/netlist_broken/scw_top.v
	$(call xnet_files,$(XCHECK_DIR)/netlist_broken)
	if ( $(call simulate,scw_top_unit_tb,$(XCHECK_DIR)/netlist_broken/files.f,$(SIM_NETLIST) +netlist +test=smoke,$(XCHECK_DIR)/netlist_broken/run.log) ) > /dev/null; then \
	    echo "the frozen top's slave left reset known"; exit 1; \
	fi
	grep -m1 'control output unknown after reset' $(XCHECK_DIR)/netlist_broken/run.log | grep 'hreadyout x, hresp x'

# reset pin against the top's and the slices' resets
# A sub-cycle pulse must reset the top and every slice at the next edge, with the slices released
# one edge after the top, and in scan mode every reset follows the pin. The broken runs leave the
# slice reset registers alone to drive the slices in scan mode, and take the asynchronous clear out
# of the synchronizer. The grade runs the same testbench on its patched copy of rtl and tb.
RESET_SOURCES := $(if $(GRADE),build/$(GRADE)/src/)
RESET_DIR := $(CHECKS_DIR)/reset$(if $(GRADE),_$(GRADE))
RESET_FILES := $(RESET_DIR)/files.f

.PHONY: reset-check reset-check-broken

# the unit testbench's file list, with the reset testbench in place of the unit's
$(RESET_FILES): tests/unit/scw_top_unit.f
	mkdir -p $(@D)
	sed $(if $(GRADE),-E -e 's#^(rtl|tb)/#$(RESET_SOURCES)\1/#' -e )'s#^tests/unit/scw_top_unit_tb.sv$$#tests/reset/scw_reset_tb.sv#' $< > $@
	grep -qx tests/reset/scw_reset_tb.sv $@

reset-check: $(RESET_FILES)
	$(call check_inputs,$(call grade_input,$(RESET_SOURCES)applied))
	$(call simulate,scw_reset_tb,$(RESET_FILES),,$(RESET_DIR)/rtl.log)
	tail -1 $(RESET_DIR)/rtl.log
	grep -qx 'RESET PASS' $(RESET_DIR)/rtl.log

reset-check-broken: $(RESET_FILES)
	$(call check_inputs,$(call grade_input,$(RESET_SOURCES)applied))
	mkdir -p $(RESET_DIR)/bypass $(RESET_DIR)/clear
	sed -e 's/\.A1(scan_mode),/.A1(1'"'"'b0),/' -e 's/\.B1(scan_mode_n),/.B1(1'"'"'b1),/' \
	    $(RESET_SOURCES)rtl/scw_slice_reset.sv > $(RESET_DIR)/bypass/scw_slice_reset.sv
	sed -e 's/\.RESETN(rst_n_async),/.RESETN(1'"'"'b1),/' -e 's/\.SETN  (rst_n_async),/.SETN  (1'"'"'b1),/' \
	    $(RESET_SOURCES)rtl/scw_reset_sync.sv > $(RESET_DIR)/clear/scw_reset_sync.sv
	for broken in bypass/scw_slice_reset clear/scw_reset_sync; do \
	    ! cmp -s $(RESET_SOURCES)rtl/$$(basename $$broken).sv $(RESET_DIR)/$$broken.sv || { echo "$$broken: the edit did not apply"; exit 1; }; \
	    sed "s#^$(RESET_SOURCES)rtl/$$(basename $$broken).sv\$$#$(RESET_DIR)/$$broken.sv#" $(RESET_FILES) > $(RESET_DIR)/$$(dirname $$broken)/files.f; \
	    if ( $(call simulate,scw_reset_tb,$(RESET_DIR)/$$(dirname $$broken)/files.f,,$(RESET_DIR)/$$(dirname $$broken)/run.log) ) > /dev/null; then \
	        grep -qx 'RESET FAIL' $(RESET_DIR)/$$(dirname $$broken)/run.log || { echo "$$broken was not found"; exit 1; }; \
	    fi; \
	    echo "$$broken found:"; grep -m3 '^FAIL' $(RESET_DIR)/$$(dirname $$broken)/run.log; \
	done

include tests/formal/formal.mk

# earliest clock-to-port delays at FF, the largest minimum that each output group can promise
.PHONY: port-min-delays
port-min-delays: build/scw_slice/6_final.odb $(BASE_TOP)/6_final.odb
	for level in scw_slice scw_top; do \
	    env LEVEL=$$level BUILD_DIR=$$([ $$level = scw_top ] && echo $(BASE_TOP) || echo build/$$level) CORNER=FF FLOW_HOME=$(FLOW_HOME) $(PNR) tests/port_min_delays.tcl > build/$$level/port_min_delays.log 2>&1 \
	        || { tail -20 build/$$level/port_min_delays.log; exit 1; }; \
	    grep '^port_min_delays:' build/$$level/port_min_delays.log; \
	done
