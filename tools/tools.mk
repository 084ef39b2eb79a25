# Tool commands and their fixed options

# Runs are pinned to a fixed set of cores so that they repeat.
TOOL_CPUS ?= 0-7
TOOL_THREADS ?= 8
PINNED := taskset -c $(TOOL_CPUS)

SYNTH_TOOL := gatesyn
SYNTH = $(PINNED) $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

LAYOUT_TOOL := laypnr
LAYOUT = $(PINNED) $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit

TOOL_FILES := tools/tools.mk tools/synth.tcl
