# generated documents, each naming the layout run and the commit it was made from
RUN ?=
COMMIT ?=
DOC_ARGS = --run "$(RUN)" --commit "$(COMMIT)"

# inputs: the layout folder, the whole sign-off run and the equivalence proofs of make signoff
DOC_PNR_DIR ?= $(PNR_DIR)
DOC_SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
DOC_LEC_DIR ?= $(LEC_DIR)
DOC_LEC_JOBS ?= synth stitched final

# the derivative's documents end in its name (doc/pin_table_eukelade4.rst)
GENERATED_DOCS = $(foreach name,cloning_results loop_slack pin_table clock_table signoff_figures,doc/$(name)$(DOC_SUFFIX).rst)

docs: $(GENERATED_DOCS)

# Each document is made again on every call, since it names the run and the
# commit given on the command line. Its generator fails on a missing input.
doc/cloning_results$(DOC_SUFFIX).rst: scripts/clone_table.py
	$(PYTHON) scripts/clone_table.py --clones $(DOC_PNR_DIR)/clones.txt --log $(DOC_PNR_DIR)/logs/5_clone.log \
	  --signoff $(DOC_SIGNOFF_REPORT) --lec-dir $(DOC_LEC_DIR) --lec-jobs $(DOC_LEC_JOBS) --rtl rtl $(if $(CORE_SCOPE),--scope $(CORE_SCOPE)) \
	  $(DOC_ARGS) --out $@

doc/loop_slack$(DOC_SUFFIX).rst: scripts/loop_table.py
	$(PYTHON) scripts/loop_table.py --table $(DOC_PNR_DIR)/reports/loop_slack_routed.txt \
	  --constraint constraints/loop_balance.sdc $(DOC_ARGS) --out $@

doc/pin_table$(DOC_SUFFIX).rst: scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --def $(DOC_PNR_DIR)/final/$(TOP).def $(DOC_ARGS) --out $@

doc/clock_table$(DOC_SUFFIX).rst: scripts/clock_table.py
	$(PYTHON) scripts/clock_table.py --reports $(DOC_PNR_DIR)/reports $(DOC_ARGS) --out $@

doc/signoff_figures$(DOC_SUFFIX).rst: scripts/signoff_figures.py
	$(PYTHON) scripts/signoff_figures.py --report $(DOC_SIGNOFF_REPORT) $(DOC_ARGS) --out $@

.PHONY: docs $(GENERATED_DOCS)
