# Parowan-DME build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# LANES follows the top's default, so the RTL holds the one value
LANES ?= $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/parowan_dme.sv)
# Speed grade
# Revisions A and B run at 1.05 GHz. SPEED_GRADE=1150 builds revision A's
# 1.15 GHz grade by the same rules, in a build folder of its own.
SPEED_GRADE ?= 1050
GRADE_BUILD := $(if $(filter 1050,$(SPEED_GRADE)),build,build/grade_$(SPEED_GRADE))
BUILD ?= $(GRADE_BUILD)
SIGNOFF_CONFIG := signoff/$(if $(filter 1050,$(SPEED_GRADE)),parowan_dme,parowan_dme_$(SPEED_GRADE)).toml
LIMITS_FILE := $(SIGNOFF_CONFIG:.toml=.limits.toml)
GRADE_FLAG := $(if $(filter 1050,$(SPEED_GRADE)),,--speed-grade)
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/parowan_dme.v

include tools/tools.mk

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv rtl/parowan_dme.sv,$(sort $(wildcard rtl/*.sv))) rtl/parowan_dme.sv
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl flow/cells.tcl flow/libraries.tcl flow/corners.tcl flow/pin_buffers.tcl \
  $(wildcard flow/settings_$(SPEED_GRADE).tcl)

export PLATFORM_DIR LANES SPEED_GRADE
export SYNTH_DIR NETLIST
export STAGE_DIR := $(FLOW_DIR)
export SDC_FILE := constraints/parowan_dme.sdc
export SYNTH_THREADS := $(TOOL_THREADS)

STAGES := floorplan macros pins taps power scan global_place spares scan_stitch detail_place \
  cts global_route detail_route eco final

.PHONY: all synth $(STAGES) place route gds report early equiv equiv-free-x signoff signoff-run check-floorplan check-scan \
  check-layers check-insertion-delay check-slvt check-utilization check-reset-x check-reset-x-selftest \
  check-grade-floorplan check-grade-selftest release-1150 signoff-1150 check-spares check-spares-selftest \
  signoff-a1 release-a1 \
  bench-lanes bench-lanes-selftest check-selftest signoff-a signoff-b release release-a release-b bump-sources picture picture-routed picture-congestion worst-paths worst-paths-selftest path-classes \
  clean ci FORCE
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
# Every grade starts from the netlist synthesized for 1.05 GHz, which layout
# repair then speeds up. Synthesized for 1.15 GHz, the netlist came out 1.5%
# larger, and the first placement's centre column overflowed (GPL-0301).
SYNTH_GRADE := 1050

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES),LANES=$(LANES) SPEED_GRADE=$(SYNTH_GRADE) $(RTL_FILES))

# The netlist comes last, so that a failed reference leaves it out of date.
$(NETLIST): $(SYNTH_DIR)/synth.stamp
	rm -f $(SYNTH_DIR)/run.json
	$(REFERENCE) > $(SYNTH_DIR)/reference.log 2>&1 || { tail -20 $(SYNTH_DIR)/reference.log; exit 1; }
	SPEED_GRADE=$(SYNTH_GRADE) RTL_FILES="$(RTL_FILES)" $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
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
spares_input := $(FLOW_DIR)/global_place.odb
scan_stitch_input := $(FLOW_DIR)/spares.odb
detail_place_input := $(FLOW_DIR)/scan_stitch.odb
cts_input := $(FLOW_DIR)/detail_place.odb
global_route_input := $(FLOW_DIR)/cts.odb
detail_route_input := $(FLOW_DIR)/global_route.odb
eco_input := $(FLOW_DIR)/detail_route.odb
final_input := $(FLOW_DIR)/eco.odb
# The spare stage keeps its sets clear of revision B's macro places.
spares_settings := flow/settings_revb.tcl

define layout_stage
$(FLOW_DIR)/$(1).stamp: FORCE $$($(1)_input)
	$$(call stamp,flow/$(1).tcl $(SETTINGS) $$($(1)_settings) $(SDC_FILES) $(TOOL_FILES) $$($(1)_input),$(1) $(SPEED_GRADE))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }

$(1): $(FLOW_DIR)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

place: detail_place

# Timing and area at placement
$(FLOW_DIR)/report.stamp: FORCE $(FLOW_DIR)/detail_place.odb
	$(call stamp,flow/report.tcl $(SETTINGS) $(SDC_FILES) $(TOOL_FILES) $(FLOW_DIR)/detail_place.odb,report $(SPEED_GRADE))

$(FLOW_DIR)/reports/summary.txt: $(FLOW_DIR)/report.stamp
	$(LAYOUT) flow/report.tcl > $(FLOW_DIR)/report.log 2>&1 || { tail -20 $(FLOW_DIR)/report.log; exit 1; }

report: $(FLOW_DIR)/reports/summary.txt
	cat $(FLOW_DIR)/reports/summary.txt
	grep -h "GRT-9038\|GRT-9011" $(FLOW_DIR)/report.log | tail -2
	head -11 $(FLOW_DIR)/reports/worst_paths.txt

route: final

# GDS of the final layout
MACRO_MASTERS := $(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/settings.tcl)
CELL_FLAVOURS := $(shell sed -n 's/^set cell_flavours {\(.*\)}/\1/p' $(filter flow/settings%,$(SETTINGS)) | tail -1)
CELL_LEFS := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(FLOW_DIR)/final.def \
	  -rd gds_file=$@ -rd macros="$(MACRO_MASTERS)" -rd flavours="$(CELL_FLAVOURS)" > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	tail -1 $(FLOW_DIR)/gds.log

gds: $(FLOW_DIR)/final.gds

# Final netlist against the RTL, in mode func
# The layout may swap in cells of flavours that synthesis does not use.
EQUIV_EXTRA_LIBERTY := $(foreach flavour,$(filter-out L,$(CELL_FLAVOURS)),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavour)VT_SS_nldm_211120.lib.gz INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz OA_$(flavour)VT_SS_nldm_211120.lib.gz \
  SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz SEQ_$(flavour)VT_SS_nldm_220123.lib))
export EQUIV_EXTRA_LIBERTY

equiv: $(FLOW_DIR)/final.odb
	$(EQUIV) $(SYNTH_DIR) $(FLOW_DIR)/final.v $(BUILD)/equiv

# The same, with the reference's unknowns free
equiv-free-x: $(FLOW_DIR)/final.odb
	$(EQUIV_FREE_X) $(SYNTH_DIR) $(FLOW_DIR)/final.v $(BUILD)/equiv_free_x

# Scan chains of the final netlist, traced and shifted
check-scan: $(FLOW_DIR)/final.odb
	python3 scripts/check_scan_chains.py --netlist $(FLOW_DIR)/final.v --chains 16 \
	  --lef $(CELL_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACRO_MASTERS)))

# Insertion delay at the slow corner, from the final parasitics
INSERTION_LIMIT_PS ?= 380
check-insertion-delay: $(FLOW_DIR)/final.odb
	DB_FILE=$(FLOW_DIR)/final.odb SPEF_FILE=$(FLOW_DIR)/final.spef LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  REPORT_FILE=$(FLOW_DIR)/reports/insertion_delay.txt $(LAYOUT) scripts/insertion_delay.tcl > $(FLOW_DIR)/insertion_delay.log 2>&1; \
	  status=$$?; grep "^insertion\|^registers" $(FLOW_DIR)/insertion_delay.log; exit $$status

# Constraints and taps on the placed design
early: $(FLOW_DIR)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/detail_place.def

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/detail_place.def --settings flow/settings.tcl \
	  --limits $(LIMITS_FILE) --platform $(PLATFORM_DIR) --flavours $(CELL_FLAVOURS) $(GRADE_FLAG)

# Outline, rows, pins and macros of a speed grade against revision A's, whose
# stages up to the taps are built again in a folder of the grade's build
REVISION_A_FLOORPLAN := $(BUILD)/revision_a/flow/taps.def

check-grade-floorplan: $(FLOW_DIR)/final.odb
	$(MAKE) SPEED_GRADE=1050 BUILD=$(BUILD)/revision_a taps
	python3 scripts/check_same_floorplan.py --def $(FLOW_DIR)/final.def --reference $(REVISION_A_FLOORPLAN)

# The same check on a copy with the clock pin moved and one with an SRAM moved
check-grade-selftest: check-grade-floorplan
	GRADE_DEF=$(FLOW_DIR)/final.def REFERENCE_DEF=$(REVISION_A_FLOORPLAN) bash tests/check_grade_selftest.sh

# Signal and power layers of the routed design
check-layers: $(FLOW_DIR)/final.odb
	python3 scripts/check_floorplan.py --routed --def $(FLOW_DIR)/final.def --settings flow/settings.tcl \
	  --limits $(LIMITS_FILE) --platform $(PLATFORM_DIR) --flavours $(CELL_FLAVOURS) $(GRADE_FLAG)

# SLVT share of the final cells
SLVT_LIMIT_PCT ?= 25
check-slvt: $(FLOW_DIR)/final.odb
	python3 scripts/check_vt_mix.py --def $(FLOW_DIR)/final.def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR) --slvt-max-pct $(SLVT_LIMIT_PCT)

# Revision B's utilization, from the final layout
REVB_UTILIZATION_PCT ?= 63
check-utilization: $(FLOW_DIR)/final.odb
	python3 scripts/check_utilization.py --def $(FLOW_DIR)/final.def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR) --revb-target $(REVB_UTILIZATION_PCT)

# Spare cells of the final layout: count and area by kind, spacing and ties
check-spares: $(FLOW_DIR)/final.odb
	python3 scripts/check_spares.py --def $(FLOW_DIR)/final.def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR) --flavours $(CELL_FLAVOURS) --report $(FLOW_DIR)/reports/spares.txt

# The spare check on copies with a region's spares removed, an input left
# open and the area over its ceiling, which it must fail
check-spares-selftest: $(FLOW_DIR)/final.odb
	FINAL_DEF=$(FLOW_DIR)/final.def PLATFORM_DIR=$(PLATFORM_DIR) CELL_FLAVOURS="$(CELL_FLAVOURS)" \
	  SELFTEST_DIR=$(BUILD)/spares_selftest bash tests/check_spares_selftest.sh

# Control outputs after a minimum reset, in four states
check-reset-x:
	python3 scripts/check_reset_x.py --work $(BUILD)/reset_x

# The reset check on a copy whose north valid flop has no reset, which it must fail
check-reset-x-selftest:
	python3 scripts/check_reset_x.py --work $(BUILD)/reset_x_selftest \
	  --patch tests/cases/reset_x_unreset_valid.patch --expect-unknown

# Sustained level-5 runs of the bench at other lane counts
# Each run builds the bench against a copy of the RTL whose top defaults to
# that many lanes, and its figure must be at most 1,300 / LANES cycles a block.
# The bench reads its case from tests/cases, so it runs from the root.
BENCH_LANES := 8 3
BENCH_LANES_DIR := $(BUILD)/bench_lanes
BENCH_LANES_TIME_LIMIT_S := 600
BENCH_LANES_CASE ?= sustained_lanes$*
BENCH_LANES_FILES = $(abspath $(sort $(wildcard sram/*.sv)) $(sort $(wildcard tb/cells/*.sv))) \
  $(addprefix $(abspath $(BENCH_LANES_DIR)/lanes$*)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')) \
  $(abspath tb/dme_bench_pkg.sv tb/parowan_dme_tb.sv tb/dme_index_checks.sv tb/dme_lane_checks.sv)

bench-lanes:
	$(MAKE) -k $(addprefix bench-lanes-,$(BENCH_LANES))

bench-lanes-%: FORCE
	rm -rf $(BENCH_LANES_DIR)/lanes$*
	mkdir -p $(BENCH_LANES_DIR)/lanes$*
	cp -r rtl $(BENCH_LANES_DIR)/lanes$*/rtl
	sed -i 's/^\(\s*parameter int LANES = \)[0-9]*/\1$*/' $(BENCH_LANES_DIR)/lanes$*/rtl/parowan_dme.sv
	grep -q "^\s*parameter int LANES = $*$$" $(BENCH_LANES_DIR)/lanes$*/rtl/parowan_dme.sv || \
	  { echo "bench-lanes: the copy of the top does not default to $* lanes"; exit 2; }
	@printf '%s\n' $(BENCH_LANES_FILES) > $(BENCH_LANES_DIR)/lanes$*/files.f
	start=$$(date +%s); \
	  timeout $(BENCH_LANES_TIME_LIMIT_S) $(BENCH_SIM) parowan_dme_tb $(BENCH_LANES_DIR)/lanes$*/files.f \
	    +test=$(BENCH_LANES_CASE) > $(BENCH_LANES_DIR)/lanes$*/bench.log 2>&1; \
	  status=$$?; echo "bench-lanes: $* lanes, simulator exit $$status after $$(($$(date +%s) - start)) s"; \
	  grep "^FIGURE\|^level-5 blocks\|^BENCH" $(BENCH_LANES_DIR)/lanes$*/bench.log; \
	  python3 scripts/check_bench_figure.py --log $(BENCH_LANES_DIR)/lanes$*/bench.log --lanes $* --status $$status

# The figure check on a cut-off log and logs with a bad or missing figure,
# made from the run at three lanes, which it must fail
bench-lanes-selftest: bench-lanes-3
	BENCH_LOG=$(BENCH_LANES_DIR)/lanes3/bench.log SELFTEST_DIR=$(BENCH_LANES_DIR)/selftest \
	  bash tests/check_bench_figure_selftest.sh

# Every own layout check on bad inputs made from the final layout
check-selftest: $(FLOW_DIR)/final.odb
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CELL_FLAVOURS="$(CELL_FLAVOURS)" LIMITS_FILE=$(LIMITS_FILE) GRADE_FLAG=$(GRADE_FLAG) \
	  bash tests/check_selftest.sh

# Whole sign-off of every configuration
# Every check runs, and the target fails when any of them fails. The sign-off
# runs go one after the other, since each takes several cores and much
# memory. SIGNOFF_FLAGS may add --release or --record to every run.
# signoff-a, signoff-b, signoff-a1 and signoff-1150 do one configuration
# each, so that the runs can go in separate checkouts and sessions.
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS_A = signoff-run check-floorplan check-layers check-scan check-insertion-delay check-slvt \
  check-utilization check-spares check-spares-selftest check-reset-x check-reset-x-selftest check-selftest \
  check-handoff-selftest equiv
SIGNOFF_CHECKS_B = revb-signoff-run revb-equiv $(REVB_CHECKS)
SIGNOFF_CHECKS_GRADE = signoff-run check-floorplan check-layers check-scan check-insertion-delay check-slvt \
  check-spares check-grade-floorplan check-grade-selftest check-reset-x check-reset-x-selftest check-selftest \
  check-handoff-selftest equiv

ifneq ($(filter signoff signoff-a signoff-b signoff-a1 signoff-1150 signoff-run revb-signoff-run reva1-signoff-run \
  release release-a release-b release-a1 release-1150,$(MAKECMDGOALS)),)
ifneq ($(BUILD),$(GRADE_BUILD))
$(error the sign-off configuration reads its files from $(GRADE_BUILD)/, so BUILD must be $(GRADE_BUILD))
endif
endif

signoff-run: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Revision A1 is built on revision A's final layout, so that comes first.
signoff: gds revb-gds reva1-gds
	status=0; \
	  $(MAKE) -k $(SIGNOFF_CHECKS_A) $(SIGNOFF_CHECKS_B) $(SIGNOFF_CHECKS_A1) || status=1; \
	  $(MAKE) signoff-1150 || status=1; \
	  exit $$status

signoff-a: gds
	$(MAKE) -k $(SIGNOFF_CHECKS_A)

signoff-b: revb-gds
	$(MAKE) -k $(SIGNOFF_CHECKS_B)

signoff-a1: reva1-gds
	$(MAKE) -k $(SIGNOFF_CHECKS_A1)

# The speed grade, in its own folder
signoff-1150:
	$(MAKE) SPEED_GRADE=1150 gds
	$(MAKE) -k SPEED_GRADE=1150 $(SIGNOFF_CHECKS_GRADE)

# The release bars on every configuration, or on one
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

release-a release-b release-a1 release-1150: release-%:
	$(MAKE) signoff-$* SIGNOFF_FLAGS=--release

# Bump feed points of the final layout, written into the sign-off configuration
bump-sources: $(FLOW_DIR)/final.odb
	python3 scripts/bump_sources.py --reports $(FLOW_DIR)/reports --config signoff/parowan_dme.toml

# Picture of the placed design
PICTURE_SUFFIX := $(if $(filter 1050,$(SPEED_GRADE)),,_$(SPEED_GRADE))

doc/layout_placed$(PICTURE_SUFFIX).png: $(FLOW_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_DIR)/detail_place.def IMAGE_FILE=$@ \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

picture: doc/layout_placed$(PICTURE_SUFFIX).png

# The routed layout that the pictures below and the path report read
# A finished flow folder of another build can be named, and is read as it stands.
ROUTED_DIR ?= $(FLOW_DIR)
PICTURE_DIR := $(BUILD)/pictures

# Pictures of the routed design and of its global-route congestion
# The congestion picture needs a GUI session, which exits 0 whatever happens,
# so only its last line tells that the picture was written.
doc/layout_routed.png: $(ROUTED_DIR)/final.odb flow/picture.tcl
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ROUTED_DIR)/final.def IMAGE_FILE=$@ \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(PICTURE_DIR)/routed.log 2>&1 || { tail -20 $(PICTURE_DIR)/routed.log; exit 1; }

doc/congestion.png: $(ROUTED_DIR)/global_route.odb flow/picture_congestion.tcl $(SETTINGS) $(SDC_FILES)
	@mkdir -p $(PICTURE_DIR)
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ROUTED_DIR)/global_route.def IMAGE_FILE=$(abspath $@) \
	  HEATMAP_FILE=$(abspath $(PICTURE_DIR))/congestion.csv timeout 900 \
	  $(PINNED) openroad -threads $(TOOL_THREADS) -no_init -gui flow/picture_congestion.tcl > $(PICTURE_DIR)/congestion.log 2>&1; \
	  grep -q "^picture_congestion: wrote" $(PICTURE_DIR)/congestion.log || { tail -20 $(PICTURE_DIR)/congestion.log; exit 1; }
	grep -A11 "Final congestion report" $(PICTURE_DIR)/congestion.log | tail -10

picture-routed: doc/layout_routed.png

picture-congestion: doc/congestion.png

# Worst paths of the routed layout
# Setup at SS and hold at FF in both modes, one session a mode and corner, each
# path's registers traced to the RTL. SIGNOFF_REPORT may name the report.json
# of a sign-off run on the same layout, whose slack figures are then set beside.
PATHS_DIR := $(BUILD)/paths
PATHS_SPEF ?= $(ROUTED_DIR)/final.spef
PATH_COUNT ?= 10
PATH_SESSIONS := func_SS func_FF shift_SS shift_FF
SIGNOFF_REPORT ?=

worst-paths: $(ROUTED_DIR)/final.odb
	@mkdir -p $(PATHS_DIR)
	@for session in $(PATH_SESSIONS); do \
	  echo "worst_paths.tcl $$session"; \
	  DB_FILE=$(ROUTED_DIR)/final.odb SPEF_FILE=$(PATHS_SPEF) SIGNOFF_MODE=$${session%_*} CORNER=$${session#*_} \
	    PATH_COUNT=$(PATH_COUNT) REPORT_PREFIX=$(PATHS_DIR)/$$session $(LAYOUT) scripts/worst_paths.tcl \
	    > $(PATHS_DIR)/$$session.log 2>&1 || { tail -20 $(PATHS_DIR)/$$session.log; exit 1; }; \
	  grep "^worst_paths:" $(PATHS_DIR)/$$session.log; \
	done
	python3 scripts/worst_paths.py --reports $(PATHS_DIR) --output $(PATHS_DIR)/worst_paths.rst \
	  $(if $(SIGNOFF_REPORT),--signoff-report $(SIGNOFF_REPORT))

# Worst path of each class of the design, with its cell and wire delay and
# its SLVT cells: setup at SS and hold at FF, in both modes
path-classes: $(ROUTED_DIR)/final.odb
	@mkdir -p $(PATHS_DIR)
	@for session in func_setup_SS shift_setup_SS func_hold_FF shift_hold_FF; do \
	  set -- $$(echo $$session | tr _ ' '); \
	  DB_FILE=$(ROUTED_DIR)/final.odb SPEF_FILE=$(PATHS_SPEF) SIGNOFF_MODE=$$1 CHECK=$$2 CORNER=$$3 PATH_COUNT=30 \
	    RESULT_FILE=$(PATHS_DIR)/classes_$$session.tsv $(LAYOUT) scripts/path_classes.tcl \
	    > $(PATHS_DIR)/classes_$$session.log 2>&1 || { tail -20 $(PATHS_DIR)/classes_$$session.log; exit 1; }; \
	  echo "path_classes: mode $$1, $$2 at $$3"; grep "^path_classes:" $(PATHS_DIR)/classes_$$session.log; \
	done

# Port and hold figures of a routed layout with both corners loaded, with the
# constraints read before the parasitics and after them (run 058). The final
# layout by default; ORDER_DB=detail_route ORDER_SPEF=eco_before gives the
# ECO stage's input.
ORDER_DB ?= final
ORDER_SPEF ?= final
parasitics-order: $(ROUTED_DIR)/$(ORDER_DB).odb
	@mkdir -p $(PATHS_DIR)
	@for order in before after; do \
	  log=$(PATHS_DIR)/parasitics_order_$(ORDER_DB)_$$order.log; \
	  DB_FILE=$(ROUTED_DIR)/$(ORDER_DB).odb SPEF_FILE=$(ROUTED_DIR)/$(ORDER_SPEF).spef ORDER=$$order \
	    $(LAYOUT) scripts/parasitics_order.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^parasitics_order:" $$log; \
	done

# The mapping on a copy of the path tables whose worst setup path ends at a
# register that the RTL lacks, which it must refuse
worst-paths-selftest: worst-paths
	rm -rf $(PATHS_DIR)/selftest
	mkdir -p $(PATHS_DIR)/selftest
	cp $(addprefix $(PATHS_DIR)/,$(addsuffix .tsv,$(PATH_SESSIONS))) $(PATHS_DIR)/selftest/
	cp tests/cases/worst_paths_unknown_register.tsv $(PATHS_DIR)/selftest/func_SS.tsv
	python3 scripts/worst_paths.py --reports $(PATHS_DIR)/selftest --output $(PATHS_DIR)/selftest/worst_paths.rst \
	  > $(PATHS_DIR)/selftest/map.log 2>&1; status=$$?; cat $(PATHS_DIR)/selftest/map.log; \
	  if [ $$status -eq 1 ] && grep -q "cannot map.*fifo_depth" $(PATHS_DIR)/selftest/map.log; then \
	    echo "worst-paths-selftest: refused as expected (exit $$status)"; \
	  else \
	    echo "worst-paths-selftest: MISSED, exit $$status"; exit 1; \
	  fi

include flow/revb.mk
include flow/reva1.mk

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/equiv $(PATHS_DIR) $(PICTURE_DIR)

FORCE:

# Continuous integration, the project's test command
ci:
	bash scripts/ci.sh

# Hand-off views for chip integration
include flow/handoff.mk
