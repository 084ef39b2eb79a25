# Tool commands and their fixed options

# Runs are pinned to a fixed set of cores so that they repeat.
TOOL_CPUS ?= 0-7
TOOL_THREADS ?= 8
PINNED := taskset -c $(TOOL_CPUS)

# Slow-corner LVT cells, then the SRAMs, for synthesis, its reference and the
# equivalence job
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
LIBERTY_FILES = $(addprefix $(LIBERTY_DIR)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib) \
  $(addprefix $(LIBERTY_DIR)/,fakeram_256x64.lib fakeregfile_128x64.lib fakeram_256x128.lib fakeram7_64x256.lib)
export LIBERTY_FILES

SYNTH_TOOL := gatesyn
SYNTH = $(PINNED) $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# The reference for equivalence is the RTL as read, without scan_out, which
# the RTL ties low until the layout stitches the chains.
REFERENCE = $(PINNED) $(SYNTH_TOOL) ref --top parowan_dme -G LANES=$(LANES) $(addprefix --lib ,$(LIBERTY_FILES)) \
  --remove-port scan_out --findings $(SYNTH_DIR)/reference.found -o $(SYNTH_DIR)/reference.v $(RTL_FILES)

LAYOUT_TOOL := laypnr
LAYOUT = $(PINNED) $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit

EQUIV = $(PINNED) bash tools/equiv.sh

# The same proof with every unknown of the reference kept as x, on more
# threads and a longer budget. Without a named reset it finds no relation
# between the registers (exit 2), so both designs start from rst_n = 0.
EQUIV_FREE_X = EQUIV_GOLDEN_X=free EQUIV_RESET="rst_n: 0" EQUIV_THREADS=$(TOOL_THREADS) EQUIV_BUDGET_S=5400 $(EQUIV)

TOOL_FILES := tools/tools.mk tools/synth.tcl
SYNTH_TOOL_FILES := $(TOOL_FILES) tools/equiv.yaml

# An ECO's logic, mapped onto the spare cells' kinds
SYNTH_DELTA = $(PINNED) $(SYNTH_TOOL) tools/synth_delta.tcl

# The top-level bench, on cores of its own beside the layout runs
BENCH_CPUS ?= 8-10
BENCH_THREADS ?= 3
BENCH_SIM = taskset -c $(BENCH_CPUS) env BENCH_BUILD_THREADS=$(BENCH_THREADS) sh tools/bench_sim.sh
