SHELL := /bin/bash
.DELETE_ON_ERROR:

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_FILES := $(call design_files,scw_slice)
TOP_FILES := $(call design_files,scw_top)

LEVEL ?= scw_slice

include tools/tools.mk
include flow/flow.mk
-include tb/bench.mk
include model/model.mk
include model/cases.mk
include tests/checks.mk
include eco/eco.mk
include grade/grade.mk

SIGNOFF := signoff
# make signoff SIGNOFF_FLAGS=--record writes each configuration's figures to runs/signoff.csv;
# SIGNOFF_FLAGS=--release, on a commit that holds that record, applies the release bars and
# compares the figures with it. The sign-off command takes the two flags only apart.
SIGNOFF_FLAGS ?=

.PHONY: synth-slice synth-top place-slice place-top equiv ci signoff signoff-slice signoff-top early-slice early-top

# synthesis
synth-slice: build/scw_slice/synth.v
synth-top: build/scw_top/synth.v $(BASE_TOP)/synth.v

# other forwarding window sizes, as in make build/scw_slice_fwd2/synth.v

# placement
place-slice: build/scw_slice/2_place.def
place-top: build/scw_top/2_place.def

# equivalence, as in make equiv LEVEL=scw_slice EQUIV_NETLIST=build/scw_slice/2_place.v
equiv: build/$(LEVEL)/synth.v $(EQUIV_NETLIST)
	$(equivalence)

# constraints and taps before routing
early-slice: build/scw_slice/2_place.def
	$(SIGNOFF) run signoff/scw_slice.toml --early $< --out build/signoff/scw_slice.early

early-top: $(BASE_TOP)/synth.v $(SLICE_VIEWS)
	$(SIGNOFF) run signoff/scw_top.toml --early $< --out build/signoff/scw_top.early

# continuous integration, without the installs of a fresh machine
ci:
	CI_INSTALL=0 bash .ci/run

# sign-off of both levels, both revisions and the speed grade, each slice before its top, then the
# project's own checks, outside CI
# Every step runs even when one before it fails, and the run fails if any did.
SIGNOFF_LAYOUTS := build/scw_slice/6_final.def build/scw_slice/6_final.gds $(BASE_TOP)/6_final.def $(BASE_TOP)/6_final.gds \
	$(BASE_TOP)/synth.v build/$(BASE_ECO)/src/applied \
	$(foreach revision,$(REVISIONS),build/$(revision)/scw_top/6_final.def build/$(revision)/scw_top/6_final.gds \
	build/$(revision)/scw_top/synth.v build/$(revision)/src/applied) \
	$(GRADE_DIR)/scw_slice/6_final.def $(GRADE_DIR)/scw_slice/6_final.gds $(GRADE_TOP)/6_final.def $(GRADE_TOP)/6_final.gds \
	$(GRADE_TOP)/synth.v $(GRADE_SOURCES)
OWN_CHECKS := flat-timing scan-shift scan-shift-broken x-check x-check-broken x-check-netlist x-check-netlist-broken \
	reset-check reset-check-broken barrier-check barrier-check-broken \
	check-targets-cases check-targets-all mutant-proofs mutant-proofs-broken
REVISION_CHECKS := scan-shift-top flat-timing x-check x-check-netlist barrier-check check-targets-all
# The mutant proofs cover mutants that survived the base's sign-off, in the base's RTL. The grade's
# survivors are known only from its own sign-off, so the proofs are not run on it.
GRADE_CHECKS := flat-timing scan-shift scan-shift-broken x-check x-check-broken x-check-netlist reset-check reset-check-broken \
	barrier-check barrier-check-broken \
	check-targets-all check-targets-$(SPEED_GRADE)-broken check-pins-$(SPEED_GRADE) check-pins-$(SPEED_GRADE)-broken \
	check-sources-$(SPEED_GRADE)

signoff: $(SIGNOFF_LAYOUTS)
	status=0; \
	$(SIGNOFF) run signoff/scw_slice.toml $(SIGNOFF_FLAGS) --out build/signoff/scw_slice || status=1; \
	$(SIGNOFF) run signoff/scw_top.toml $(SIGNOFF_FLAGS) --out build/signoff/scw_top || status=1; \
	for revision in $(REVISIONS); do \
	    $(SIGNOFF) run signoff/scw_top_$$revision.toml $(SIGNOFF_FLAGS) --out build/signoff/scw_top_$$revision || status=1; \
	done; \
	for level in scw_slice scw_top; do \
	    $(SIGNOFF) run signoff/$${level}_$(SPEED_GRADE).toml $(SIGNOFF_FLAGS) --out build/signoff/$${level}_$(SPEED_GRADE) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	for revision in $(REVISIONS); do \
	    for check in $(REVISION_CHECKS); do \
	        $(MAKE) $$check REVISION=$$revision || { echo "signoff: $$check of $$revision failed"; status=1; }; \
	    done; \
	done; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) $$check GRADE=$(SPEED_GRADE) || { echo "signoff: $$check of $(SPEED_GRADE) failed"; status=1; }; \
	done; \
	exit $$status

signoff-slice: build/scw_slice/6_final.def build/scw_slice/6_final.gds
	$(SIGNOFF) run signoff/scw_slice.toml --out build/signoff/scw_slice

signoff-top: signoff-slice $(BASE_TOP)/6_final.def $(BASE_TOP)/6_final.gds $(BASE_TOP)/synth.v build/$(BASE_ECO)/src/applied
	$(SIGNOFF) run signoff/scw_top.toml --out build/signoff/scw_top

# hand-off views for chip integration, as in make views-base
include flow/views.mk

# crossings of the base's synthesized top, with the reset fix, before its layout
$(BASE_TOP)/linked.def: $(BASE_TOP)/synth.v $(SLICE_VIEWS) tests/link_netlist.tcl flow/settings.tcl flow/read.tcl
	env LEVEL=scw_top BUILD_DIR=$(BASE_TOP) $(PNR) tests/link_netlist.tcl > $(BASE_TOP)/linked.log 2>&1 || { tail -20 $(BASE_TOP)/linked.log; exit 1; }

.PHONY: crossings-top
crossings-top: $(BASE_TOP)/linked.def
	$(SIGNOFF) run signoff/scw_top.toml -D stage=linked --only crossings --out build/signoff/scw_top.crossings
