PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/eukelade.toml

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

all: synth

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include tools/backend.mk
include tools/lec.mk
include tools/checks.mk
include docs.mk

# layout flow interface, set in tools/pnr.mk
PNR_PLACE_TARGET ?= place
PNR_FINAL_TARGET ?= final
PNR_PLACED_DEF ?=
FLOORPLAN_CHECK ?=
PROJECT_CHECKS += checks-final lec-final

# model and test cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model

# testbench on the RTL, and its mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/bench -j $(THREADS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/coverage -j $(THREADS)

# constraints and taps on the placed design, or on the netlist before there is one
EARLY_INPUT = $(or $(PNR_PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_INPUT) --out build/early -j $(THREADS)

check-floorplan: $(PNR_PLACED_DEF)
	@test -n "$(FLOORPLAN_CHECK)" || { echo "no floorplan check: tools/pnr.mk sets none in FLOORPLAN_CHECK"; exit 1; }
	$(FLOORPLAN_CHECK)

# steps of every landing, counted in the last line
CI_STEPS = model-test bench mutants coverage synth lec-synth $(PNR_PLACE_TARGET) lec early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off run, from a clean checkout to GDS
signoff: synth lec-synth $(PNR_FINAL_TARGET)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/synth build/lec build/bench build/mutants build/coverage build/early build/signoff

.PHONY: all cases model-test bench mutants coverage early check-floorplan ci signoff clean
