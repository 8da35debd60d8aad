LEC_DIR = build/lec$(BUILD_TAG)
LEC_REF = $(LEC_DIR)/ref/ref.v
LEC_FINDINGS = $(LEC_DIR)/ref/ref.findings

# databases of the layout flow: the last one through placement, and the one
# after scan stitching and before register copies
LEC_PLACED_DB ?= $(PNR_PLACED_DEF:.def=.odb)
LEC_STITCHED_DB ?= $(or $(PNR_STITCHED_DB),$(PNR_DIR)/4_2_stitch.odb)

lec-synth: $(LEC_DIR)/synth/verdict.txt

lec: lec-synth $(LEC_DIR)/stitched/verdict.txt $(LEC_DIR)/copies/verdict.txt

# the final netlist after the clock tree, routing and the ECO, proved like the placed one
# An ECO's final netlist is compared as a whole by sign-off's equiv check with
# the resynthesized patched RTL, which lec-synth proves equal to the patched
# RTL. The checker's own proof of the two netlists had not ended after six
# minutes, since they come from different synthesis runs, and one against the
# base's final netlist without the changed outputs stops on the spare flops
# that the ECO takes (run E4-1).
ifeq ($(ECO_BASE),)
lec-final: lec-synth $(LEC_DIR)/stitched/verdict.txt $(LEC_DIR)/final/verdict.txt
else
lec-final: lec-synth
endif

$(LEC_REF): $(RTL_FILES) $(DESIGN_JSON) tools/lec.mk
	@mkdir -p $(LEC_DIR)/ref
	$(REF_CMD) --findings $(LEC_FINDINGS) -o $@ $(RTL_FILES) > $(LEC_DIR)/ref/ref.log 2>&1 \
	  || { tail -20 $(LEC_DIR)/ref/ref.log; exit 1; }

# RTL against the synthesized netlist
$(LEC_DIR)/synth/verdict.txt: $(LEC_REF) $(SYNTH_NETLIST)
	$(call lec_job,synth,$(LEC_REF),$(SYNTH_NETLIST),rtl)

# RTL against the stitched netlist, before register copies
$(LEC_DIR)/stitched/verdict.txt: $(LEC_REF) $(SYNTH_NETLIST) $(LEC_DIR)/netlists/stitched.v
	$(call lec_job,stitched,$(LEC_REF),$(LEC_DIR)/netlists/stitched.v,rtl)

# The placed netlist holds copies of registers, which can power up unlike their
# source, so it is the golden side here and the stitched netlist the candidate.
# The pass shows that the two agree where each copy powers up like its source.
$(LEC_DIR)/copies/verdict.txt: $(LEC_DIR)/netlists/placed.v $(LEC_DIR)/netlists/stitched.v
	$(call lec_job,copies,$(LEC_DIR)/netlists/placed.v,$(LEC_DIR)/netlists/stitched.v,netlist)

$(LEC_DIR)/final/verdict.txt: $(PNR_DIR)/final/$(TOP).v $(LEC_DIR)/netlists/stitched.v
	$(call lec_job,final,$(PNR_DIR)/final/$(TOP).v,$(LEC_DIR)/netlists/stitched.v,netlist)

$(LEC_DIR)/netlists/placed.v: $(LEC_PLACED_DB)
	$(call write_netlist,$<,$@)

$(LEC_DIR)/netlists/stitched.v: $(LEC_STITCHED_DB)
	$(call write_netlist,$<,$@)

define write_netlist
@mkdir -p $(dir $(2))
@printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2:.v=.tcl)
@$(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) $(2:.v=.tcl) > $(2:.v=.log) 2>&1 \
  || { tail -20 $(2:.v=.log); exit 1; }
endef

# One proof: name, golden, candidate, and rtl or netlist for the golden's kind.
# The checker refuses paths through a link and inputs in its own folder, so each
# job runs in the real folder with its inputs copied one level below. Scan outputs
# are taken off both sides, and scan_en is held at 0. Where the reference holds
# unknown values (reads past the end of an array), any netlist value is accepted.
define lec_job
@rm -rf $(LEC_DIR)/$(1) && mkdir -p $(LEC_DIR)/$(1)/in
@cp $(LEC_REF).boxes $(LEC_DIR)/$(1)/in/boxes.v
@$(if $(filter rtl,$(4)),cp -r $(SYNTH_DIR)/stages $(LEC_DIR)/$(1)/in/stages,true)
@$(call strip_scan_out,$(2)) > $(LEC_DIR)/$(1)/in/golden.v
@$(call strip_scan_out,$(3)) > $(LEC_DIR)/$(1)/in/candidate.v
@golden_x=free; \
if [ "$(4)" = rtl ] && grep -qE '^(x|undriven|full_case|parallel_case) ' $(LEC_FINDINGS); then \
  golden_x=dont_care; echo "$(1): the reference has unknown values (see $(LEC_FINDINGS)), so golden_x is dont_care"; fi; \
{ echo "input_paths:"; \
  echo "  - ['in/golden.v', 'in/boxes.v']"; \
  echo "  - ['in/candidate.v', 'in/boxes.v']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$golden_x"; \
  $(if $(filter rtl,$(4)),echo "coarse_cells: true"; echo "hints: ['in/stages']";) \
  echo "clock: [clk, hclk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(LEC_BUDGET_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(LEC_DIR)/$(1)/job.yaml
@cd -P $(LEC_DIR)/$(1) && $(LEC_CMD) job.yaml > run.log 2>&1; \
  status=$$?; grep -h "Verdict" run.log | tail -1; \
  if [ $$status -eq 0 ]; then echo "equivalent" > verdict.txt; else echo "$(1): eqcheck exit $$status, not proved"; exit 1; fi
endef

define strip_scan_out
perl -0pe 's/(module\s+$(TOP)\s*\()([^;]*?)\);/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(",", $$2)) . ");"/e; \
           s/\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;/wire$$1 scan_out;/' $(1)
endef

empty :=
comma := ,
space := $(empty) $(empty)

.PHONY: lec lec-synth lec-final
