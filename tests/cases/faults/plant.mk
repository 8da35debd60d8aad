# Deliberate test bugs in built files, which the faults check of the sign-off
# configuration plants in its own copy of the project:
#   make -f Makefile -f tests/cases/faults/plant.mk fault-NAME

FAULT_EDIT = $(PYTHON) tests/cases/faults/edit.py
FAULT_PLANT = $(OPENROAD) -exit -no_splash -threads 1 tests/cases/faults/plant.tcl

# placed layout
fault-pin-edge:
	$(FAULT_EDIT) pin_to_north $(PNR_DIR)/6_2_place.def --pin 'smp_data[0]'

fault-loop-stage-placed:
	$(PNR_VIEW_ENV) FAULT_KIND=loop_stage FAULT_DEF=$(PNR_DIR)/6_2_place.def $(FAULT_PLANT)

# final layout
fault-loop-stage-routed:
	$(PNR_VIEW_ENV) FAULT_KIND=loop_stage FAULT_DEF=$(PNR_FINAL_DIR)/$(PNR_TOP).def $(FAULT_PLANT)

fault-port-clock:
	$(PNR_VIEW_ENV) FAULT_KIND=port_clock FAULT_DEF=$(PNR_FINAL_DIR)/$(PNR_TOP).def $(FAULT_PLANT)

fault-unclone:
	$(PNR_VIEW_ENV) FAULT_KIND=unclone FAULT_DEF=$(PNR_FINAL_DIR)/$(PNR_TOP).def $(FAULT_PLANT)

fault-reserved-strap:
	$(PNR_VIEW_ENV) FAULT_KIND=reserved_strap FAULT_DEF=$(PNR_FINAL_DIR)/$(PNR_TOP).def $(FAULT_PLANT)

fault-slvt:
	$(FAULT_EDIT) lvt_to_slvt $(PNR_FINAL_DIR)/$(PNR_TOP).def

fault-output-inverted:
	$(FAULT_EDIT) invert_output $(PNR_FINAL_DIR)/$(PNR_TOP).v --port cmp_valid

# The start of global placement is taken from the floorplan, before the scan swap.
fault-start-def:
	cp $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_scan.def

.PHONY: fault-pin-edge fault-loop-stage-placed fault-loop-stage-routed fault-port-clock fault-unclone \
  fault-reserved-strap fault-slvt fault-output-inverted fault-start-def
