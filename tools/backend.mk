KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# corner libraries, as the slow list
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))

PNR_FINAL_DIR = $(PNR_DIR)/final
PNR_VIEWS_DIR = $(PNR_DIR)/views
PNR_TOP = $(TOP)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
PNR_CTS_OPTIONS = -max_skew 40

# laypnr's repair otherwise pads ends that meet hold and resizes paths that
# meet setup, which turns an ECO of a few cells into thousands
PNR_ECO_SETUP_OPTIONS = -few_cells
PNR_ECO_HOLD_OPTIONS = -hold_missed_only

# The stages after placement time both corners; they read the libraries by
# corner themselves, so the list that setup.tcl would read is left empty.
BACKEND_ENV = $(PNR_ENV) PNR_LIBS= PNR_SLOW_LIBS="$(SLOW_LIBS)" PNR_FAST_LIBS="$(FAST_LIBS)" \
  PNR_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PNR_FINAL_DIR=$(PNR_FINAL_DIR) \
  PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" PNR_ECO_SETUP_OPTIONS="$(PNR_ECO_SETUP_OPTIONS)" \
  PNR_ECO_HOLD_OPTIONS="$(PNR_ECO_HOLD_OPTIONS)"

define backend_stage
@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
@echo "layout: $(notdir $(1)) -> $(3)"
@$(BACKEND_ENV) PNR_DIR=$(PNR_DIR) PNR_IN=$(2) PNR_OUT=$(3) \
  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(PNR_DIR)/logs/$(notdir $(basename $(3))).log 2>&1 \
  || { tail -30 $(PNR_DIR)/logs/$(notdir $(basename $(3))).log; rm -f $(3); exit 1; }
endef

$(PNR_DIR)/7_cts.odb: flow/cts.tcl flow/chains.tcl $(PNR_FLOW) $(PNR_DIR)/6_2_place.odb
	$(call backend_stage,flow/cts.tcl,$(PNR_DIR)/6_2_place.odb,$@)

$(PNR_DIR)/8_route.odb: flow/route.tcl $(PNR_DIR)/7_cts.odb
	$(call backend_stage,flow/route.tcl,$(PNR_DIR)/7_cts.odb,$@)

# An ECO configuration starts from its base design's final database and changes
# only what flow/eco_ready.tcl connects. The base is built by its own make call.
ECO_BASES = eukelade4_eco:eukelade4
ECO_BASE = $(patsubst $(DESIGN):%,%,$(filter $(DESIGN):%,$(ECO_BASES)))
ECO_BASE_DIR = build/pnr$(ECO_BASE:eukelade%=%)

ifeq ($(ECO_BASE),)
$(PNR_DIR)/9_eco.odb: flow/eco.tcl $(PNR_DIR)/8_route.odb
	$(call backend_stage,flow/eco.tcl,$(PNR_DIR)/8_route.odb,$@)
else
$(PNR_DIR)/9_eco.odb: flow/eco_ready.tcl flow/chains.tcl $(PNR_FLOW) $(ECO_BASE_DIR)/final/$(TOP).odb
	$(call backend_stage,flow/eco_ready.tcl,$(ECO_BASE_DIR)/final/$(TOP).odb,$@)

# the base's chain and copy lists, which the checks read beside the final layout
$(PNR_DIR)/chains.txt $(PNR_DIR)/clones.txt: $(PNR_DIR)/%: $(ECO_BASE_DIR)/%
	@mkdir -p $(dir $@)
	cp $< $@

pnr-final: $(PNR_DIR)/chains.txt $(PNR_DIR)/clones.txt

$(ECO_BASE_DIR)/final/$(TOP).odb: eco-base ;

eco-base:
	@$(MAKE) --no-print-directory DESIGN=$(ECO_BASE) $(ECO_BASE_DIR)/final/$(TOP).odb

# the base's start of placement and register copies stand for the ECO's
CHECK_START_DEF = $(ECO_BASE_DIR)/3_scan.def
CLONES_FILE = $(ECO_BASE_DIR)/clones.txt

.PHONY: eco-base
endif

$(PNR_FINAL_DIR)/$(PNR_TOP).odb: flow/finish.tcl $(PNR_DIR)/9_eco.odb
	@mkdir -p $(PNR_FINAL_DIR)
	$(call backend_stage,flow/finish.tcl,$(PNR_DIR)/9_eco.odb,$@)

$(PNR_FINAL_DIR)/$(PNR_TOP).def: $(PNR_FINAL_DIR)/$(PNR_TOP).odb ;

# merged GDS, cell layouts as instances; the SRAM has no layout in the kit
PNR_CELL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(PNR_FINAL_DIR)/$(PNR_TOP).gds: scripts/gds_merge.py $(PNR_FINAL_DIR)/$(PNR_TOP).def
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(PNR_FINAL_DIR)/$(PNR_TOP).def --top $(PNR_TOP) \
	  --tech $(PNR_LYT) --lef $(PNR_LEFS) --gds $(PNR_CELL_GDS) --allow-empty 'fakeram7_.*' --out $@ \
	  > $(PNR_DIR)/logs/gds_merge.log 2>&1 || { tail -20 $(PNR_DIR)/logs/gds_merge.log; rm -f $@; exit 1; }
	@grep '^gds_merge:' $(PNR_DIR)/logs/gds_merge.log

# The abstract and the timing models are released in views/ as exact copies, so
# the banner line that the tool writes at their top is taken off.
define strip_banner
sed -i '1{/generated-by:/d}' $(1)
endef

# hand-off views: one session for each corner's Liberty and SPEF, one for the rest
VIEW_LIBS_ss = $(SLOW_LIBS)
VIEW_LIBS_tt = $(TYPICAL_LIBS)
VIEW_LIBS_ff = $(FAST_LIBS)
VIEW_CORNERS = ss tt ff
VIEW_SDC = $(PNR_VIEWS_DIR)/func_no_driver.sdc
VIEW_FILES = $(PNR_VIEWS_DIR)/$(PNR_TOP).lef $(PNR_VIEWS_DIR)/$(PNR_TOP).sdc $(PNR_VIEWS_DIR)/$(PNR_TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(PNR_VIEWS_DIR)/$(PNR_TOP)_$(corner).lib $(PNR_VIEWS_DIR)/$(PNR_TOP)_$(corner).spef)
VIEW_SOURCE_SDC ?= $(dir $(PNR_SDC))func.sdc

$(VIEW_SDC): $(VIEW_SOURCE_SDC)
	@mkdir -p $(PNR_VIEWS_DIR)
	sed '/^set_driving_cell/d' $< > $@

$(PNR_VIEWS_DIR)/$(PNR_TOP)_%.lib: flow/views.tcl $(VIEW_SDC) $(PNR_FINAL_DIR)/$(PNR_TOP).odb
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@echo "views: $* corner"
	@$(PNR_ENV) PNR_LIBS="$(VIEW_LIBS_$*)" PNR_SDC=$(VIEW_SDC) VIEW_CORNER=$* PNR_DIR=$(PNR_DIR) \
	  PNR_IN=$(PNR_FINAL_DIR)/$(PNR_TOP).odb PNR_VIEWS_DIR=$(PNR_VIEWS_DIR) PNR_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) flow/views.tcl > $(PNR_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/logs/views_$*.log; rm -f $@; exit 1; }
	@$(call strip_banner,$@)

$(PNR_VIEWS_DIR)/$(PNR_TOP)_%.spef: $(PNR_VIEWS_DIR)/$(PNR_TOP)_%.lib ;

$(PNR_VIEWS_DIR)/$(PNR_TOP).lef: flow/views.tcl $(VIEW_SOURCE_SDC) $(PNR_FINAL_DIR)/$(PNR_TOP).odb
	@mkdir -p $(PNR_DIR)/logs $(PNR_VIEWS_DIR)
	@echo "views: abstract, constraints and netlist"
	@$(PNR_ENV) PNR_LIBS="$(SLOW_LIBS)" PNR_SDC=$(VIEW_SOURCE_SDC) PNR_DIR=$(PNR_DIR) \
	  PNR_IN=$(PNR_FINAL_DIR)/$(PNR_TOP).odb PNR_VIEWS_DIR=$(PNR_VIEWS_DIR) \
	  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) flow/views.tcl > $(PNR_DIR)/logs/views.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/logs/views.log; rm -f $@; exit 1; }
	@$(call strip_banner,$@)

$(PNR_VIEWS_DIR)/$(PNR_TOP).sdc $(PNR_VIEWS_DIR)/$(PNR_TOP).v: $(PNR_VIEWS_DIR)/$(PNR_TOP).lef ;

# project checks on the routed layout
PNR_CHECK_INPUTS = --tech $(PNR_LYT) --lef $(PNR_LEFS) --settings flow/settings.tcl

pnr-check-routed: scripts/check_routed.py $(PNR_FINAL_DIR)/$(PNR_TOP).gds $(PNR_VIEWS_DIR)/$(PNR_TOP).lef
	$(KLAYOUT_PYTHON) scripts/check_routed.py --def $(PNR_FINAL_DIR)/$(PNR_TOP).def \
	  --gds $(PNR_FINAL_DIR)/$(PNR_TOP).gds --abstract $(PNR_VIEWS_DIR)/$(PNR_TOP).lef $(PNR_CHECK_INPUTS)

pnr-clock-report: scripts/clock_report.tcl $(foreach corner,$(VIEW_CORNERS),$(PNR_VIEWS_DIR)/$(PNR_TOP)_$(corner).spef)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  case $$corner in ss) libs="$(SLOW_LIBS)";; tt) libs="$(TYPICAL_LIBS)";; ff) libs="$(FAST_LIBS)";; esac; \
	  rm -f $(PNR_DIR)/reports/clock_$$corner.rpt; \
	  $(PNR_ENV) CLOCK_LIBS="$$libs" CLOCK_CORNER=$$corner CLOCK_DEF=$(PNR_FINAL_DIR)/$(PNR_TOP).def \
	    CLOCK_SDC=$(VIEW_SOURCE_SDC) CLOCK_SPEF=$(PNR_VIEWS_DIR)/$(PNR_TOP)_$$corner.spef \
	    CLOCK_REPORT=$(PNR_DIR)/reports/clock_$$corner.rpt \
	    $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) scripts/clock_report.tcl > $(PNR_DIR)/logs/clock_$$corner.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/clock_$$corner.log; status=1; }; \
	  cat $(PNR_DIR)/reports/clock_$$corner.rpt 2>/dev/null; \
	done; exit $$status

# loop stage slack table of lane 0 at SS, from the functional constraints and the extracted routed layout
pnr-loop-slack-routed: scripts/loop_slack.tcl $(PNR_VIEWS_DIR)/$(PNR_TOP)_ss.spef
	$(PNR_VIEW_ENV) PNR_DEF=$(PNR_FINAL_DIR)/$(PNR_TOP).def PNR_SDC=$(VIEW_SOURCE_SDC) \
	  PNR_SPEF=$(PNR_VIEWS_DIR)/$(PNR_TOP)_ss.spef PNR_SLACK_TABLE=loop_slack_routed.txt \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/loop_slack.tcl

# hold buffers of the final layout by the endpoint class they serve, timed at FF and at SS
pnr-hold-census: scripts/hold_census.tcl $(PNR_FINAL_DIR)/$(PNR_TOP).def
	@for corner in ff ss; do \
	  case $$corner in ss) libs="$(SLOW_LIBS)";; ff) libs="$(FAST_LIBS)";; esac; \
	  HOLD_DEF=$(PNR_FINAL_DIR)/$(PNR_TOP).def HOLD_LEFS="$(PNR_LEFS)" HOLD_LIBS="$$libs" HOLD_SDC=$(PNR_SDC) \
	    HOLD_SPEF=$(PNR_FINAL_DIR)/$(PNR_TOP).spef \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/hold_census.tcl > $(PNR_DIR)/reports/hold_census_$$corner.rpt 2>&1 \
	    || { tail -20 $(PNR_DIR)/reports/hold_census_$$corner.rpt; exit 1; }; \
	done; cat $(PNR_DIR)/reports/hold_census_ff.rpt | grep -v WARNING | head -20

pnr-final: $(PNR_FINAL_DIR)/$(PNR_TOP).gds
pnr-views: $(VIEW_FILES)

# released abstracts, committed in views/ as exact copies of the hand-off views;
# the low-power revision's go in a folder of their own beside release 1.2's
RELEASED_VIEWS = $(PNR_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(PNR_TOP)_$(corner).lib)
RELEASED_VIEWS_DIR = views$(if $(filter eukelade4_lp,$(DESIGN)),/eukelade4_lp)

views: pnr-final pnr-views
	@mkdir -p $(RELEASED_VIEWS_DIR)
	@for view in $(RELEASED_VIEWS); do \
	  if cmp -s $(PNR_VIEWS_DIR)/$$view $(RELEASED_VIEWS_DIR)/$$view; then echo "views: $(RELEASED_VIEWS_DIR)/$$view unchanged"; \
	  else cp $(PNR_VIEWS_DIR)/$$view $(RELEASED_VIEWS_DIR)/$$view && echo "views: $(RELEASED_VIEWS_DIR)/$$view from $(PNR_VIEWS_DIR)/$$view"; fi; \
	done

pnr-cts: $(PNR_DIR)/7_cts.odb
pnr-route: $(PNR_DIR)/8_route.odb
pnr-eco: $(PNR_DIR)/9_eco.odb

# interface to the Makefile
PNR_FINAL_TARGET = pnr-final pnr-views
PROJECT_CHECKS += pnr-check-routed pnr-clock-report pnr-loop-slack-routed

.PHONY: pnr-hold-census pnr-cts pnr-route pnr-eco pnr-final pnr-views views pnr-check-routed pnr-clock-report pnr-loop-slack-routed
