# generated documents, each naming the layout run and the commit it was made from
RUN ?=
COMMIT ?=
DOC_ARGS = --run "$(RUN)" --commit "$(COMMIT)"

# inputs: the layout folder, the whole sign-off run and the equivalence proofs of make signoff
DOC_PNR_DIR ?= $(PNR_DIR)
DOC_SIGNOFF_REPORT ?= build/signoff/eukelade/report.json
DOC_LEC_DIR ?= $(LEC_DIR)
DOC_LEC_JOBS ?= synth stitched final

GENERATED_DOCS = doc/cloning_results.rst doc/loop_slack.rst doc/pin_table.rst doc/clock_table.rst \
  doc/signoff_figures.rst

docs: $(GENERATED_DOCS)

# Each document is made again on every call, since it names the run and the
# commit given on the command line. Its generator fails on a missing input.
doc/cloning_results.rst: scripts/clone_table.py
	$(PYTHON) scripts/clone_table.py --clones $(DOC_PNR_DIR)/clones.txt --log $(DOC_PNR_DIR)/logs/5_clone.log \
	  --signoff $(DOC_SIGNOFF_REPORT) --lec-dir $(DOC_LEC_DIR) --lec-jobs $(DOC_LEC_JOBS) --rtl rtl \
	  $(DOC_ARGS) --out $@

doc/loop_slack.rst: scripts/loop_table.py
	$(PYTHON) scripts/loop_table.py --table $(DOC_PNR_DIR)/reports/loop_slack_routed.txt \
	  --constraint constraints/loop_balance.sdc $(DOC_ARGS) --out $@

doc/pin_table.rst: scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --def $(DOC_PNR_DIR)/final/eukelade.def $(DOC_ARGS) --out $@

doc/clock_table.rst: scripts/clock_table.py
	$(PYTHON) scripts/clock_table.py --reports $(DOC_PNR_DIR)/reports $(DOC_ARGS) --out $@

doc/signoff_figures.rst: scripts/signoff_figures.py
	$(PYTHON) scripts/signoff_figures.py --report $(DOC_SIGNOFF_REPORT) $(DOC_ARGS) --out $@

.PHONY: docs $(GENERATED_DOCS)
