SYNTH_DIR = build/synth$(BUILD_TAG)
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_DIR)/summary.txt

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc constraints/loop_balance.sdc tools/synth.tcl tools/synth.mk $(DESIGN_JSON)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(SYNTH_CMD) $(SYNTH_DIR) $(SYNTH_LANES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(SYNTH_DIR)/summary.txt: $(SYNTH_NETLIST)
	@{ $(call synth_summary,$(SYNTH_DIR)); } > $@
	@cat $@

# cells, area, flops, SLVT share and worst slack of one run
define synth_summary
awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1; if ($$3 ~ /^(DFF|SDF)/) flops += $$1 } \
     $$3 ~ /^fakeram/ { macros += $$1 } \
     / cells$$/ && !area { area = $$2 } \
     END { printf "cells %d\nmacros %d\narea_um2 %.1f\nflops %d\nslvt_pct %.1f\n", cells, macros, area, flops, 100 * slvt / cells }' \
  $(1)/cells.txt; \
for clock in clk hclk; do \
  awk -v clock=$$clock '/slack/ { print "worst_slack_" clock "_ps", $$NF; exit }' $(1)/paths_$$clock.txt; \
done
endef

# cell counts over the lane count, by parameter override in synthesis only
LANE_CHOICES = 3 4 5

synth-lanes: $(foreach lanes,$(LANE_CHOICES),$(SYNTH_DIR)/lanes$(lanes)/summary.txt)
	@for lanes in $(LANE_CHOICES); do \
	  printf "LANES=%s " $$lanes; tr '\n' ' ' < $(SYNTH_DIR)/lanes$$lanes/summary.txt; echo; \
	done | tee $(SYNTH_DIR)/lanes.txt

$(SYNTH_DIR)/lanes%/summary.txt: $(RTL_FILES) constraints/func.sdc constraints/loop_balance.sdc tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)/lanes$*
	$(SYNTH_ENV) $(SYNTH_CMD) $(SYNTH_DIR)/lanes$* $* > $(SYNTH_DIR)/lanes$*/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/lanes$*/synth.log; exit 1; }
	@{ $(call synth_summary,$(SYNTH_DIR)/lanes$*); } > $@

.PHONY: synth synth-lanes
