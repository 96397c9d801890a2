# Vieques-PIMC build and check targets

PYTHON ?= python3
LANES ?= 4
SIGNOFF ?= signoff
CONFIG := signoff/pimc.toml

.PHONY: help test model-test cases bench signoff ci clean

help:
	@echo "make test       model unit tests, then the bench on the RTL through signoff"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make place      flow through detailed placement (build/flow)"
	@echo "make signoff    rebuild everything to GDS and run the whole sign-off"

# Model and bench
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

test: model-test bench

# Flow targets come from the flow's own fragment
-include flow/flow.mk

clean:
	rm -rf build/flow build/signoff
