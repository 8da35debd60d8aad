GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

THREADS ?= 4

# layout stages repeat exactly only at a fixed thread count, so they ignore THREADS
PNR_THREADS = 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# slow corner libraries: LVT first, SLVT logic, flops and clock gates in LVT only, the SRAM last
SLOW_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
            $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
            $(LIB_DIR)/fakeram7_256x32.lib

# synthesis
SYNTH_CMD = $(GATESYN) tools/synth.tcl
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_FILES="$(RTL_FILES)"

# reference for the equivalence checker
REF_CMD = $(GATESYN) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out

# equivalence
LEC_CMD = $(EQCHECK) --config
LEC_BUDGET_S ?= 1800
