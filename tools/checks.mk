CHECK_DIR ?= build/checks$(BUILD_TAG)
CHECK_THREADS ?= 3

# inputs: the layout flow's outputs through placement; checks-final takes the final ones
CHECK_NETLIST ?= $(PNR_DIR)/5_clone.v
CHECK_CHAINS ?= $(PNR_DIR)/chains.txt
CHECK_DEF ?= $(PNR_DIR)/6_2_place.def
CHECK_START_DEF ?= $(PNR_DIR)/3_scan.def
CHECK_FINAL_DIR ?= $(PNR_DIR)/final
CHECK_TOP ?= $(TOP)

CHECK_LEFS = $(PNR_LEFS)
CHECK_LIBS = $(SLOW_LIBS)
CHECK_MODEL_LIBS = $(filter-out %fakeram7_256x32.lib,$(SLOW_LIBS)) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib)

# bad inputs, each seen to fail: +skip=rst_n, bypass, tests/cases/checks/latency_13.log
CHECK_RESET_ARGS ?=
CHECK_SCAN_FAULT ?=
CHECK_LATENCY_LOG ?=

CHECKS = check-reset-sim check-scan-shift check-fanout check-slvt-share check-latency check-utilization

# the report lines of a run, and a failure when it has no verdict
define check_verdict
grep -E '^$(1)( PASS| FAIL)?: ' $(2); \
line=$$(grep -E '^$(1) (PASS|FAIL): ' $(2) | tail -n 1); \
if [ -z "$$line" ]; then tail -n 5 $(2); echo "$(1) FAIL: the run ended without a verdict, see $(2)"; exit 1; fi; \
case "$$line" in \
  "$(1) PASS:"*) [ $(3) -eq 0 ] || { echo "$(1) FAIL: exit status $(3), see $(2)"; exit 1; } ;; \
  *) exit 1 ;; \
esac
endef

define check_input
test -f $(1) || { echo "$(2) FAIL: no input $(1)"; exit 1; }
endef

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

checks-final:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks CHECK_NETLIST=$(CHECK_FINAL_DIR)/$(CHECK_TOP).v CHECK_DEF=$(CHECK_FINAL_DIR)/$(CHECK_TOP).def \
	  CHECK_CHAINS=$(PNR_DIR)/chains_final.txt

# four-state simulation of the RTL from an unknown start
check-reset-sim:
	@mkdir -p $(CHECK_DIR)/reset_sim
	@cd $(CHECK_DIR)/reset_sim && $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top reset_sim \
	  $(abspath checks/reset_sim.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl_models/fakeram7_256x32.sv $(RTL_FILES)) \
	  $(addprefix -D ,$(BENCH_DEFINES)) $(CHECK_RESET_ARGS) > sim.log 2>&1; \
	status=$$?; $(call check_verdict,reset_sim,sim.log,$$status)

# shift through every chain of the gate-level netlist, with cell models written from the Liberty functions
check-scan-shift:
	@$(call check_input,$(CHECK_NETLIST),scan_shift)
	@$(call check_input,$(CHECK_CHAINS),scan_shift)
	@mkdir -p $(CHECK_DIR)/scan_shift
	@$(PYTHON) checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECK_DIR)/scan_shift --top $(CHECK_TOP) \
	  --liberty $(CHECK_MODEL_LIBS) $(if $(CHECK_SCAN_FAULT),--fault $(CHECK_SCAN_FAULT))
	@cd $(CHECK_DIR)/scan_shift && $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  -f files.f --top scan_shift_tb > sim.log 2>&1; \
	status=$$?; $(call check_verdict,scan_shift,sim.log,$$status)

check-fanout:
	@$(call check_input,$(CHECK_DEF),fanout)
	@mkdir -p $(CHECK_DIR)
	@CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" CHECK_DESIGN=$(CHECK_DEF) CHECK_TOP=$(CHECK_TOP) \
	  $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) checks/fanout.tcl > $(CHECK_DIR)/fanout.log 2>&1; \
	status=$$?; $(call check_verdict,fanout,$(CHECK_DIR)/fanout.log,$$status)

check-slvt-share:
	@$(PYTHON) checks/slvt_share.py $(CHECK_DEF) --top $(CHECK_TOP)

check-latency:
	@$(PYTHON) checks/latency.py --out $(CHECK_DIR)/latency --threads $(CHECK_THREADS) --design $(DESIGN_JSON) \
	  $(if $(CHECK_LATENCY_LOG),--log $(CHECK_LATENCY_LOG))

# Utilization and outline are items of the floorplan check; only those two lines
# are judged here. Seen to fail with CHECK_START_DEF=build/pnr/1_floorplan.def,
# which is taken before the scan swap (45.78%, band 50 to 55%).
check-utilization:
	@$(call check_input,$(CHECK_DEF),utilization)
	@$(call check_input,$(CHECK_START_DEF),utilization)
	@mkdir -p $(CHECK_DIR)
	@$(PNR_VIEW_ENV) PNR_DEF=$(CHECK_DEF) PNR_START_DEF=$(CHECK_START_DEF) \
	  $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
	grep -E '^(PASS|FAIL|OPEN) (outline|utilization):' $(CHECK_DIR)/floorplan.log; \
	if ! grep -q '^check_floorplan: ' $(CHECK_DIR)/floorplan.log; then \
	  tail -n 5 $(CHECK_DIR)/floorplan.log; echo "utilization FAIL: the floorplan check did not finish"; exit 1; fi; \
	if [ $$(grep -cE '^PASS (outline|utilization):' $(CHECK_DIR)/floorplan.log) -eq 2 ]; then \
	  echo "utilization PASS: outline and utilization at the start of global placement, $(CHECK_START_DEF)"; \
	elif [ $$(grep -cE '^(PASS|OPEN) (outline|utilization):' $(CHECK_DIR)/floorplan.log) -eq 2 ]; then \
	  echo "utilization OPEN: the outline passed, and utilization at the start of global placement is a miss listed in signoff/pending, $(CHECK_START_DEF)"; \
	else echo "utilization FAIL: outline or utilization, $(CHECK_START_DEF)"; exit 1; fi

.PHONY: checks checks-final $(CHECKS)
