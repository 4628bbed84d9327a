# TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# THREADS
# Runs are pinned so that their results repeat and the cores stay shared.
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

SYNTH = SYNTH_THREADS=$(THREADS) ROT_CELLS=$(ROT_CELLS) $(PIN) $(SYNTH_TOOL) tools/synth.tcl
PNR = BUILD=$(BUILD) THREADS=$(THREADS) $(PIN) $(PNR_TOOL) -exit
# Timer settings of the timing model sessions (flow/timing_model.tcl).
MODEL_SETTINGS = tools/timing_model.tcl
REFERENCE = $(SYNTH_TOOL) ref --top $(TOP) --remove-port scan_out -G ROT_CELLS=$(ROT_CELLS)
EQUIV = $(PIN) $(EQUIV_TOOL) --config

# The equivalence target and its job.
include tools/eqcheck/eqcheck.mk
include tools/units.mk
