# proofs that surviving mutants change no output that the slice uses
# Each mutant is a sed script applied to a copy of its module, renamed with _mutant. The proof compares
# the copy with the original in a harness that states the constraints, from zeros and after a reset.
FORMAL_DIR ?= build/formal
PROOF_SECONDS ?= 600
BASE_FRAMES := 8
INDUCTION_FRAMES := 2
MUTANT_PROOFS := window_valid_index window_reset_valid tag_read_enable
OBSERVABLE_MUTANTS := window_valid_index_observable tag_read_enable_observable

window_valid_index_MODULE := scw_window
window_reset_valid_MODULE := scw_window
window_valid_index_observable_MODULE := scw_window
tag_read_enable_MODULE := scw_tag_table
tag_read_enable_observable_MODULE := scw_tag_table

scw_window_HARNESS := window_equivalence
scw_window_FILES := rtl/scw_pkg.sv rtl/scw_clock_gate.sv rtl/scw_window.sv
scw_tag_table_HARNESS := tag_table_equivalence
scw_tag_table_FILES := rtl/scw_pkg.sv rtl/scw_clock_gate.sv rtl/macros/fakeregfile_64x64.sv rtl/scw_sram_64x64_2p.sv \
	rtl/scw_tag_table.sv

.PHONY: mutant-proofs mutant-proofs-broken

# prove MUTANT: passes only on a proof, and a counterexample or no answer fails
define prove_mutant
	mkdir -p $(FORMAL_DIR)
	module=$($(1)_MODULE); \
	sed -e "s/^module $$module$$/module $${module}_mutant/" -f tests/formal/mutants/$(1).sed rtl/$$module.sv \
	    > $(FORMAL_DIR)/$(1).sv; \
	changed=$$(diff rtl/$$module.sv $(FORMAL_DIR)/$(1).sv | grep -c '^>'); \
	[ "$$changed" = 2 ] || { echo "$(1): the mutant changes $$changed lines, not the module name and one more"; exit 1; }
	env PROOF_TOP=$($($(1)_MODULE)_HARNESS) PROOF_AIGER=$(FORMAL_DIR)/$(1).aig \
	    PROOF_FILES="$($($(1)_MODULE)_FILES) tests/formal/clock_gate_model.sv $(FORMAL_DIR)/$(1).sv tests/formal/$($($(1)_MODULE)_HARNESS).sv" \
	    yosys -q -l $(FORMAL_DIR)/$(1).yosys.log -c tests/formal/equivalence.tcl > /dev/null \
	    || { tail -20 $(FORMAL_DIR)/$(1).yosys.log; exit 1; }
	yosys-abc -c "read_aiger $(FORMAL_DIR)/$(1).aig; print_stats; &get; &scorr -F 2; &put; print_stats; \
	    write_aiger $(FORMAL_DIR)/$(1).reduced.aig; bmc3 -F $(BASE_FRAMES) -T $(PROOF_SECONDS); \
	    ind -F $(INDUCTION_FRAMES) -T $(PROOF_SECONDS)" > $(FORMAL_DIR)/$(1).abc.log 2>&1 \
	    || { tail -20 $(FORMAL_DIR)/$(1).abc.log; exit 1; }
	log=$(FORMAL_DIR)/$(1).abc.log; \
	if grep -q 'was asserted in frame' $$log; then \
	    echo "$(1): differs, $$(grep -o 'asserted in frame [0-9]*' $$log)"; exit 1; \
	elif ! grep -q '^No output asserted in $(BASE_FRAMES) frames' $$log; then \
	    echo "$(1): undecided, the first $(BASE_FRAMES) steps were not searched in full"; exit 1; \
	elif grep -q '^Networks are equivalent' $$log; then \
	    echo "$(1): proved by induction over $(INDUCTION_FRAMES) steps"; \
	else \
	    yosys-abc -c "read_aiger $(FORMAL_DIR)/$(1).reduced.aig; pdr -T $(PROOF_SECONDS)" > $(FORMAL_DIR)/$(1).pdr.log 2>&1; \
	    if grep -q '^Property proved' $(FORMAL_DIR)/$(1).pdr.log; then \
	        echo "$(1): proved by reachability"; \
	    elif grep -q 'was asserted in frame' $(FORMAL_DIR)/$(1).pdr.log; then \
	        echo "$(1): differs, $$(grep -o 'asserted in frame [0-9]*' $(FORMAL_DIR)/$(1).pdr.log)"; exit 1; \
	    else \
	        echo "$(1): undecided"; tail -1 $(FORMAL_DIR)/$(1).pdr.log; exit 1; \
	    fi; \
	fi
endef

mutant-proofs:
	status=0; for mutant in $(MUTANT_PROOFS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$mutant || status=1; done; \
	exit $$status

mutant-proof-%:
	$(call prove_mutant,$*)

# mutants that a read of the slice shows must fail the same proof
mutant-proofs-broken:
	mkdir -p $(FORMAL_DIR)
	for mutant in $(OBSERVABLE_MUTANTS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$mutant > $(FORMAL_DIR)/$$mutant.make.log 2>&1; then \
	        echo "$$mutant was proved, but it is observable"; exit 1; \
	    fi; \
	    grep -q 'differs, asserted in frame' $(FORMAL_DIR)/$$mutant.make.log || { cat $(FORMAL_DIR)/$$mutant.make.log; exit 1; }; \
	    grep -h 'differs' $(FORMAL_DIR)/$$mutant.make.log; \
	done

# the speed grade's survivors, on the grade's patched sources
GRADE_FORMAL_DIR ?= $(FORMAL_DIR)/9600
GRADE_RTL := build/9600/src/rtl
GRADE_MUTANT_PROOFS := window_9600_valid_index window_9600_reset_valid w_head_reset
GRADE_OBSERVABLE_MUTANTS := window_9600_valid_index_observable w_head_reset_observable

window_9600_valid_index_MODULE := scw_window
window_9600_reset_valid_MODULE := scw_window
window_9600_valid_index_observable_MODULE := scw_window
w_head_reset_MODULE := scw_axi_writer
w_head_reset_observable_MODULE := scw_axi_writer

grade_scw_window_HARNESS := window_9600_equivalence
grade_scw_window_FILES := $(GRADE_RTL)/scw_pkg.sv $(GRADE_RTL)/scw_clock_gate.sv $(GRADE_RTL)/scw_window.sv
grade_scw_axi_writer_HARNESS := axi_writer_equivalence
grade_scw_axi_writer_FILES := $(GRADE_RTL)/scw_pkg.sv $(GRADE_RTL)/scw_skid.sv $(GRADE_RTL)/scw_axi_writer.sv

.PHONY: mutant-proofs-9600 mutant-proofs-9600-broken

# prove a grade MUTANT as prove_mutant does, from the grade's copy of the module
define prove_grade_mutant
	mkdir -p $(GRADE_FORMAL_DIR)
	module=$($(1)_MODULE); \
	sed -e "s/^module $$module$$/module $${module}_mutant/" -f tests/formal/mutants/$(1).sed $(GRADE_RTL)/$$module.sv \
	    > $(GRADE_FORMAL_DIR)/$(1).sv; \
	changed=$$(diff $(GRADE_RTL)/$$module.sv $(GRADE_FORMAL_DIR)/$(1).sv | grep -c '^>'); \
	[ "$$changed" = 2 ] || { echo "$(1): the mutant changes $$changed lines, not the module name and one more"; exit 1; }
	env PROOF_TOP=$(grade_$($(1)_MODULE)_HARNESS) PROOF_AIGER=$(GRADE_FORMAL_DIR)/$(1).aig \
	    PROOF_FILES="$(grade_$($(1)_MODULE)_FILES) tests/formal/clock_gate_model.sv $(GRADE_FORMAL_DIR)/$(1).sv tests/formal/$(grade_$($(1)_MODULE)_HARNESS).sv" \
	    yosys -q -l $(GRADE_FORMAL_DIR)/$(1).yosys.log -c tests/formal/equivalence.tcl > /dev/null \
	    || { tail -20 $(GRADE_FORMAL_DIR)/$(1).yosys.log; exit 1; }
	yosys-abc -c "read_aiger $(GRADE_FORMAL_DIR)/$(1).aig; print_stats; &get; &scorr -F 2; &put; print_stats; \
	    write_aiger $(GRADE_FORMAL_DIR)/$(1).reduced.aig; bmc3 -F $(BASE_FRAMES) -T $(PROOF_SECONDS); \
	    ind -F $(INDUCTION_FRAMES) -T $(PROOF_SECONDS)" > $(GRADE_FORMAL_DIR)/$(1).abc.log 2>&1 \
	    || { tail -20 $(GRADE_FORMAL_DIR)/$(1).abc.log; exit 1; }
	log=$(GRADE_FORMAL_DIR)/$(1).abc.log; \
	if grep -q 'was asserted in frame' $$log; then \
	    echo "$(1): differs, $$(grep -o 'asserted in frame [0-9]*' $$log)"; exit 1; \
	elif ! grep -q '^No output asserted in $(BASE_FRAMES) frames' $$log; then \
	    echo "$(1): undecided, the first $(BASE_FRAMES) steps were not searched in full"; exit 1; \
	elif grep -q '^Networks are equivalent' $$log; then \
	    echo "$(1): proved by induction over $(INDUCTION_FRAMES) steps"; \
	else \
	    yosys-abc -c "read_aiger $(GRADE_FORMAL_DIR)/$(1).reduced.aig; pdr -T $(PROOF_SECONDS)" > $(GRADE_FORMAL_DIR)/$(1).pdr.log 2>&1; \
	    if grep -q '^Property proved' $(GRADE_FORMAL_DIR)/$(1).pdr.log; then \
	        echo "$(1): proved by reachability"; \
	    elif grep -q 'was asserted in frame' $(GRADE_FORMAL_DIR)/$(1).pdr.log; then \
	        echo "$(1): differs, $$(grep -o 'asserted in frame [0-9]*' $(GRADE_FORMAL_DIR)/$(1).pdr.log)"; exit 1; \
	    else \
	        echo "$(1): undecided"; tail -1 $(GRADE_FORMAL_DIR)/$(1).pdr.log; exit 1; \
	    fi; \
	fi
endef

# The grade leaves the tag table and every file of its proof as they are, so the base's proof of
# tag_read_enable holds for the grade only while these compare equal.
mutant-proofs-9600: build/9600/src/applied
	status=0; \
	for file in $(scw_tag_table_FILES); do \
	    cmp $$file build/9600/src/$$file || { echo "tag_read_enable: the grade's $$file differs from the base's"; status=1; }; \
	done; \
	[ $$status = 1 ] || echo "tag_read_enable: the grade's tag table and the files of its proof equal the base's, proved by mutant-proofs"; \
	for mutant in $(GRADE_MUTANT_PROOFS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-9600-$$mutant || status=1; \
	done; \
	exit $$status

mutant-proof-9600-%: build/9600/src/applied
	$(call prove_grade_mutant,$*)

# mutants of the grade that must fail the same proofs
mutant-proofs-9600-broken: build/9600/src/applied
	mkdir -p $(GRADE_FORMAL_DIR)
	for mutant in $(GRADE_OBSERVABLE_MUTANTS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-9600-$$mutant > $(GRADE_FORMAL_DIR)/$$mutant.make.log 2>&1; then \
	        echo "$$mutant was proved, but it is observable"; exit 1; \
	    fi; \
	    grep -q 'differs, asserted in frame' $(GRADE_FORMAL_DIR)/$$mutant.make.log || { cat $(GRADE_FORMAL_DIR)/$$mutant.make.log; exit 1; }; \
	    grep -h 'differs' $(GRADE_FORMAL_DIR)/$$mutant.make.log; \
	done
