PYTHON ?= python3
SIGNOFF ?= signoff

# the released three-lane block, its four-lane derivative, the derivative's ECO
# and its low-power revision; build folders end in what follows the name
# (build/synth4, build/pnr4_eco)
DESIGNS = eukelade eukelade4 eukelade4_eco eukelade4_lp
DESIGN ?= eukelade
DESIGN_JSON = $(if $(filter eukelade,$(DESIGN)),design.json,designs/$(DESIGN).json)
BUILD_TAG = $(DESIGN:eukelade%=%)
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DOC_SUFFIX = $(if $(BUILD_TAG),_$(DESIGN))
CORE_SCOPE = $(if $(BUILD_TAG),u_core.)
CONFIG = signoff/$(DESIGN).toml

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines") or []))')

all: synth

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include tools/backend.mk
include tools/lec.mk
include tools/checks.mk
include docs.mk
include patches/patches.mk
include eco/eco.mk
include lowpower/lowpower.mk

# layout flow interface, set in tools/pnr.mk
PNR_PLACE_TARGET ?= place
PNR_FINAL_TARGET ?= final
PNR_PLACED_DEF ?=
FLOORPLAN_CHECK ?=
PROJECT_CHECKS += checks-final lec-final check-retimed
CLONES_FILE ?= $(PNR_DIR)/clones.txt

# An ECO keeps its base's placement, so the checks of the placed design are the
# base's; the ECO adds the check of its ready registers.
ifneq ($(ECO_BASE),)
PROJECT_CHECKS = pnr-check-routed pnr-clock-report pnr-loop-slack-routed checks-final lec-final check-retimed check-ready
endif

# The low-power revision takes the ECO's ready register into its RTL, so its
# ready outputs are checked as the ECO's are.
ifeq ($(DESIGN),eukelade4_lp)
PROJECT_CHECKS += check-ready
endif

# model and test cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model

# testbench on the RTL, and its mutants
bench: $(RTL_FILES)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/bench$(BUILD_TAG) -j $(THREADS)

mutants: $(RTL_FILES)
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/mutants$(BUILD_TAG) -j $(THREADS)

coverage: $(RTL_FILES)
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/coverage$(BUILD_TAG) -j $(THREADS)

# constraints and taps on the placed design, or on the netlist before there is one
EARLY_INPUT = $(or $(PNR_PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_INPUT) --out build/early$(BUILD_TAG) -j $(THREADS)

# the registers listed for the rtl check are those that the fan-out stage copied
check-retimed:
	$(PYTHON) scripts/retimed_list.py --clones $(CLONES_FILE) $(if $(CORE_SCOPE),--scope $(CORE_SCOPE)) --check $(CONFIG)

# an ECO's ready outputs come from registers through their port buffers alone
check-ready:
	$(PYTHON) checks/ready_register.py $(PNR_DIR)/final/$(TOP).v --top $(TOP)

# setup and hold into the ready outputs at SS and FF, from the final layout and its views' parasitics
ready-slack:
	@for corner in ss ff; do \
	  case $$corner in ss) libs="$(SLOW_LIBS)";; ff) libs="$(FAST_LIBS)";; esac; \
	  PNR_LEFS="$(PNR_LEFS)" READY_LIBS="$$libs" READY_CORNER=$$corner READY_DEF=$(PNR_FINAL_DIR)/$(TOP).def \
	    READY_SDC=$(VIEW_SOURCE_SDC) READY_SPEF=$(PNR_VIEWS_DIR)/$(TOP)_$$corner.spef \
	    READY_REPORT=$(PNR_DIR)/reports/ready_slack_$$corner.rpt \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/ready_slack.tcl > $(PNR_DIR)/logs/ready_slack_$$corner.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/logs/ready_slack_$$corner.log; exit 1; }; \
	  cat $(PNR_DIR)/reports/ready_slack_$$corner.rpt; \
	done

# setup and hold into the SRAMs and their clock gates' enables at SS and FF, from the final layout
sram-slack:
	@for corner in ss ff; do \
	  case $$corner in ss) libs="$(SLOW_LIBS)";; ff) libs="$(FAST_LIBS)";; esac; \
	  PNR_LEFS="$(PNR_LEFS)" SRAM_LIBS="$$libs" SRAM_CORNER=$$corner SRAM_DEF=$(PNR_FINAL_DIR)/$(TOP).def \
	    SRAM_SDC=$(VIEW_SOURCE_SDC) SRAM_SPEF=$(PNR_VIEWS_DIR)/$(TOP)_$$corner.spef \
	    SRAM_REPORT=$(PNR_DIR)/reports/sram_slack_$$corner.rpt \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/sram_slack.tcl > $(PNR_DIR)/logs/sram_slack_$$corner.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/logs/sram_slack_$$corner.log; exit 1; }; \
	  cat $(PNR_DIR)/reports/sram_slack_$$corner.rpt; \
	done

# power by group in the workload, from the routed layout with the libraries,
# parasitics, port constraints and activity of sign-off's power check, whose run
# folder is POWER_SIGNOFF_DIR; the table goes to doc/ under POWER_NAME, and the
# total must lie within 2% of sign-off's power_mw
POWER_SIGNOFF_DIR ?= build/signoff/$(DESIGN)
POWER_NAME ?= $(DESIGN)
power-breakdown:
	@mkdir -p $(PNR_DIR)/power $(PNR_DIR)/logs
	@POWER_LEFS="$(PNR_LEFS)" POWER_DEF=$(PNR_FINAL_DIR)/$(TOP).def POWER_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) \
	  POWER_TABLE=$(PNR_DIR)/power/instances.tsv \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/power_breakdown.tcl > $(PNR_DIR)/logs/power_breakdown.log 2>&1 \
	  || { tail -5 $(PNR_DIR)/logs/power_breakdown.log; exit 1; }
	@tail -1 $(PNR_DIR)/logs/power_breakdown.log
	$(PYTHON) scripts/power_breakdown.py $(PNR_DIR)/power/instances.tsv --limits signoff/$(DESIGN).limits.toml \
	  --signoff-mw $$($(PYTHON) -c 'import json; print(json.load(open("$(POWER_SIGNOFF_DIR)/report.json"))["figures"]["power_mw"])') \
	  --out doc/power_breakdown_$(POWER_NAME).rst

check-floorplan: $(PNR_PLACED_DEF)
	@test -n "$(FLOORPLAN_CHECK)" || { echo "no floorplan check: tools/pnr.mk sets none in FLOORPLAN_CHECK"; exit 1; }
	$(FLOORPLAN_CHECK)

# steps of every landing, counted in the last line: the released block in full,
# beside it the derivative through placement with its early sign-off run, the
# ECO's lock, design and bench checks on the patched RTL, and the low-power
# revision through placement on its own patched RTL
CI_STEPS = model-test bench mutants coverage synth lec-synth $(PNR_PLACE_TARGET) lec early check-floorplan
CI_DERIVATIVE_STEPS = bench synth lec-synth $(PNR_PLACE_TARGET) lec early check-floorplan
CI_ECO_STEPS = eco-rtl bench
CI_LOWPOWER_STEPS = lowpower-rtl bench synth lec-synth $(PNR_PLACE_TARGET) lec early check-floorplan

# The designs' steps run side by side, each into its own log, which is printed
# when all are done.
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-design DESIGN=eukelade4 CI_LIST="$(CI_DERIVATIVE_STEPS)" > build/ci/eukelade4.log 2>&1 & \
	derivative=$$!; \
	$(MAKE) --no-print-directory ci-design DESIGN=eukelade4_eco CI_LIST="$(CI_ECO_STEPS)" > build/ci/eukelade4_eco.log 2>&1 & \
	eco=$$!; \
	$(MAKE) --no-print-directory ci-design DESIGN=eukelade4_lp CI_LIST="$(CI_LOWPOWER_STEPS)" > build/ci/eukelade4_lp.log 2>&1 & \
	lowpower=$$!; \
	$(MAKE) --no-print-directory ci-design DESIGN=eukelade CI_LIST="$(CI_STEPS)" > build/ci/eukelade.log 2>&1; \
	wait $$derivative; wait $$eco; wait $$lowpower; \
	logs="build/ci/eukelade.log build/ci/eukelade4.log build/ci/eukelade4_eco.log build/ci/eukelade4_lp.log"; \
	cat $$logs; \
	passed=$$(cat $$logs | awk '/^ci-design: [0-9]+ passed, [0-9]+ failed$$/ { sum += $$2 } END { print sum + 0 }'); \
	failed=$$(cat $$logs | awk '/^ci-design: [0-9]+ passed, [0-9]+ failed$$/ { sum += $$4; seen++ } END { print (seen == 4 ? sum : sum + 1) }'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-design:
	@passed=0; failed=0; \
	for step in $(CI_LIST); do \
	  echo "== $$step ($(DESIGN))"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step ($(DESIGN)) failed"; fi; \
	done; \
	echo "ci-design: $$passed passed, $$failed failed"

# the whole sign-off run of every design, from a clean checkout to GDS; it
# passes when each design's run and project checks pass
signoff:
	@status=0; \
	for design in $(DESIGNS); do \
	  $(MAKE) --no-print-directory signoff-design DESIGN=$$design || status=1; \
	done; \
	exit $$status

# The revision's pins and outline are held to the released derivative's
# floorplan, which a make call of that design builds.
ifeq ($(DESIGN),eukelade4_lp)
FROZEN_START = build/pnr4/1_floorplan.odb

$(FROZEN_START):
	@$(MAKE) --no-print-directory DESIGN=eukelade4 $@
endif

# SIGNOFF_RECORD names the designs whose figures the run records anew
signoff-design: synth lec-synth $(PNR_FINAL_TARGET) $(FROZEN_START)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) $(if $(filter $(DESIGN),$(SIGNOFF_RECORD)),--record) || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

clean:
	rm -rf $(foreach tag,$(DESIGNS:eukelade%=%),build/synth$(tag) build/lec$(tag) build/bench$(tag) \
	  build/mutants$(tag) build/coverage$(tag) build/early$(tag) build/checks$(tag)) build/signoff

.PHONY: all cases model-test bench mutants coverage early check-floorplan check-retimed check-ready ready-slack sram-slack power-breakdown ci ci-design signoff signoff-design clean
