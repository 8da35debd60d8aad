OPENROAD ?= openroad

PNR_DIR ?= build/pnr$(BUILD_TAG)
PNR_SOURCE ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/flow.sdc
PNR_SDC_FILES = $(PNR_SDC) $(wildcard $(dir $(PNR_SDC))func.sdc $(dir $(PNR_SDC))loop_balance.sdc)

# last netlist of the flow through placement, for the equivalence checker
PNR_NETLIST = $(PNR_DIR)/5_clone.v

PNR_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
PNR_LIBS ?= $(SLOW_LIBS)

PNR_ENV = PNR_TOP=$(TOP) PNR_CONFIG=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) PNR_LEFS="$(PNR_LEFS)" PNR_LIBS="$(PNR_LIBS)" PNR_SDC=$(PNR_SDC)
PNR_FLOW = flow/settings.tcl flow/setup.tcl tools/pnr.mk

# one stage: script, input database, output database
define pnr_stage
@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
@echo "layout: $(notdir $(1)) -> $(3)"
@$(PNR_ENV) PNR_DIR=$(PNR_DIR) PNR_IN=$(2) PNR_OUT=$(3) \
  $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(PNR_DIR)/logs/$(notdir $(basename $(3))).log 2>&1 \
  || { tail -30 $(PNR_DIR)/logs/$(notdir $(basename $(3))).log; rm -f $(3); exit 1; }
endef

# Every configuration keeps the slot of its released macro: its pins are copied
# from the released abstract, eukelade4's for the low-power revision.
PNR_PIN_ABSTRACT = views/$(TOP).lef
PNR_ENV += PNR_PIN_ABSTRACT=$(PNR_PIN_ABSTRACT)

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(PNR_FLOW) $(PNR_SOURCE) $(PNR_PIN_ABSTRACT) $(if $(PNR_PIN_ABSTRACT),flow/pins_from_abstract.tcl)
	$(call pnr_stage,flow/floorplan.tcl,$(PNR_SOURCE),$@)

$(PNR_DIR)/2_pdn.odb: flow/pdn.tcl $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,flow/pdn.tcl,$(PNR_DIR)/1_floorplan.odb,$@)

$(PNR_DIR)/3_scan.odb: flow/scan_swap.tcl $(PNR_DIR)/2_pdn.odb
	$(call pnr_stage,flow/scan_swap.tcl,$(PNR_DIR)/2_pdn.odb,$@)

$(PNR_DIR)/4_1_place.odb: flow/place_global.tcl $(PNR_SDC_FILES) $(PNR_DIR)/3_scan.odb
	$(call pnr_stage,flow/place_global.tcl,$(PNR_DIR)/3_scan.odb,$@)

# spare cells go in after global placement, ahead of the chains, in the derivative only
SPARE_DESIGNS = eukelade4 eukelade4_lp
PNR_STITCH_INPUT = $(PNR_DIR)/$(if $(filter $(SPARE_DESIGNS),$(DESIGN)),4_1_spares,4_1_place).odb

$(PNR_DIR)/4_1_spares.odb: flow/spares.tcl $(PNR_DIR)/4_1_place.odb
	$(call pnr_stage,flow/spares.tcl,$(PNR_DIR)/4_1_place.odb,$@)

$(PNR_DIR)/4_2_stitch.odb: flow/scan_stitch.tcl flow/chains.tcl $(PNR_STITCH_INPUT)
	$(call pnr_stage,flow/scan_stitch.tcl,$(PNR_STITCH_INPUT),$@)

$(PNR_DIR)/5_clone.odb: flow/clone.tcl flow/chains.tcl $(PNR_DIR)/4_2_stitch.odb
	$(call pnr_stage,flow/clone.tcl,$(PNR_DIR)/4_2_stitch.odb,$@)

$(PNR_NETLIST): $(PNR_DIR)/5_clone.odb
$(PNR_DIR)/3_scan.def: $(PNR_DIR)/3_scan.odb
$(PNR_DIR)/6_2_place.def: $(PNR_DIR)/6_2_place.odb

$(PNR_DIR)/6_1_repair.odb: flow/repair.tcl $(PNR_DIR)/5_clone.odb
	$(call pnr_stage,flow/repair.tcl,$(PNR_DIR)/5_clone.odb,$@)

$(PNR_DIR)/6_2_place.odb: flow/place_detail.tcl flow/chains.tcl $(PNR_DIR)/6_1_repair.odb
	$(call pnr_stage,flow/place_detail.tcl,$(PNR_DIR)/6_1_repair.odb,$@)

pnr-floorplan: $(PNR_DIR)/2_pdn.odb
pnr-place: $(PNR_DIR)/6_2_place.odb

# interface to the Makefile
PNR_PLACE_TARGET = pnr-place
PNR_PLACED_DEF = $(PNR_DIR)/6_2_place.def
FLOORPLAN_CHECK = $(MAKE) --no-print-directory pnr-check
PROJECT_CHECKS = pnr-check pnr-loop-slack

# project checks and views of the placed design, in the open tools
PNR_VIEW_ENV = $(PNR_ENV) PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen

pnr-check: $(PNR_DIR)/6_2_place.odb $(PNR_DIR)/3_scan.odb
	$(PNR_VIEW_ENV) PNR_DEF=$(PNR_DIR)/6_2_place.def PNR_START_DEF=$(PNR_DIR)/3_scan.def \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

pnr-loop-slack: $(PNR_DIR)/6_2_place.odb
	$(PNR_VIEW_ENV) PNR_DEF=$(PNR_DIR)/6_2_place.def \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/loop_slack.tcl

pnr-broadcast-nets: $(PNR_DIR)/5_clone.odb $(PNR_DIR)/4_2_stitch.odb
	$(PNR_VIEW_ENV) PNR_DEF=$(PNR_DIR)/5_clone.def PNR_START_DEF=$(PNR_DIR)/4_2_stitch.def \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/broadcast_nets.tcl

# pictures: the placed design for the flow's own review, the routed one for the README
$(PNR_DIR)/reports/placed.png: $(PNR_DIR)/6_2_place.odb scripts/layout_picture.tcl
	$(PNR_VIEW_ENV) PNR_DEF=$(PNR_DIR)/6_2_place.def PNR_PICTURE=$@ \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl

doc/layout$(DOC_SUFFIX).png: $(PNR_DIR)/final/$(TOP).def scripts/layout_picture.tcl
	$(PNR_VIEW_ENV) PNR_DEF=$(PNR_DIR)/final/$(TOP).def PNR_PICTURE=$@ PNR_PICTURE_ROUTED=1 \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl

.PHONY: pnr-floorplan pnr-place pnr-check pnr-loop-slack pnr-broadcast-nets
