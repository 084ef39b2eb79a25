# Parowan-DME build

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# LANES follows the top's default, so the RTL holds the one value
LANES ?= $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/parowan_dme.sv)
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/parowan_dme.v

include tools/tools.mk

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv rtl/parowan_dme.sv,$(sort $(wildcard rtl/*.sv))) rtl/parowan_dme.sv
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl flow/libraries.tcl

export PLATFORM_DIR LANES
export SYNTH_DIR NETLIST
export STAGE_DIR := $(FLOW_DIR)
export SDC_FILE := constraints/parowan_dme.sdc
export SYNTH_THREADS := $(TOOL_THREADS)

STAGES := floorplan macros pins taps power scan global_place detail_place

.PHONY: all synth $(STAGES) place report early check-floorplan picture clean FORCE
all: report

# Content stamps
# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a step reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(TOOL_FILES),LANES=$(LANES) $(RTL_FILES))

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	rm -f $(SYNTH_DIR)/run.json
	RTL_FILES="$(RTL_FILES)" $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h . $(SYNTH_DIR)/wns.rpt

synth: $(NETLIST)

# Layout stages, each from the one before
floorplan_input := $(NETLIST)
macros_input := $(FLOW_DIR)/floorplan.odb
pins_input := $(FLOW_DIR)/macros.odb
taps_input := $(FLOW_DIR)/pins.odb
power_input := $(FLOW_DIR)/taps.odb
scan_input := $(FLOW_DIR)/power.odb
global_place_input := $(FLOW_DIR)/scan.odb
detail_place_input := $(FLOW_DIR)/global_place.odb

define layout_stage
$(FLOW_DIR)/$(1).stamp: FORCE $$($(1)_input)
	$$(call stamp,flow/$(1).tcl $(SETTINGS) $(SDC_FILES) $(TOOL_FILES) $$($(1)_input),$(1))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }

$(1): $(FLOW_DIR)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

place: detail_place

# Timing and area at placement
$(FLOW_DIR)/report.stamp: FORCE $(FLOW_DIR)/detail_place.odb
	$(call stamp,flow/report.tcl $(SETTINGS) $(SDC_FILES) $(TOOL_FILES) $(FLOW_DIR)/detail_place.odb,report)

$(FLOW_DIR)/reports/summary.txt: $(FLOW_DIR)/report.stamp
	$(LAYOUT) flow/report.tcl > $(FLOW_DIR)/report.log 2>&1 || { tail -20 $(FLOW_DIR)/report.log; exit 1; }

report: $(FLOW_DIR)/reports/summary.txt
	cat $(FLOW_DIR)/reports/summary.txt
	grep -h "GRT-9038\|GRT-9011" $(FLOW_DIR)/report.log | tail -2
	head -11 $(FLOW_DIR)/reports/worst_paths.txt

# Constraints and taps on the placed design
early: $(FLOW_DIR)/detail_place.odb
	signoff run signoff/parowan_dme.toml --early $(FLOW_DIR)/detail_place.def

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/detail_place.def --settings flow/settings.tcl \
	  --limits signoff/parowan_dme.limits.toml --platform $(PLATFORM_DIR)

# Picture of the placed design
doc/layout_placed.png: $(FLOW_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_DIR)/detail_place.def IMAGE_FILE=$@ \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

picture: doc/layout_placed.png

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
