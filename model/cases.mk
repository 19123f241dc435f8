PYTHON ?= python3

CASE_NAMES := workload saturation spill
CASE_KINDS := config offers lines memory counts
CASE_FILES := $(foreach name,$(CASE_NAMES),$(foreach kind,$(CASE_KINDS),tests/cases/$(name)_$(kind).hex))
CASE_FILES += tests/cases/workload_keys.hex

.PHONY: cases model-test

# testbench inputs and expected results from the reference model
cases: $(CASE_FILES)

$(CASE_FILES) &: model/gen_cases.py model/scw_model.py
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
