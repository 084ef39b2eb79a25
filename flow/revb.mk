# Revision B, the ECO on revision A's routed database

REVB_DIR := $(BUILD)/revb
REVB_SETTINGS := flow/settings_revb.tcl $(SETTINGS)

.PHONY: revb revb-floorplan revb-power revb-place revb-cts revb-global-route revb-detail-route revb-eco \
  revb-final revb-gds revb-report revb-early revb-equiv check-revb check-revb-pins check-revb-utilization check-revb-layers \
  check-revb-scan check-revb-insertion-delay check-revb-slvt check-revb-spares check-revb-selftest revb-checks revb-signoff-run revb-bump-sources \
  revb-picture revb-clean

# Stages, each from the one before
# The power grid, clock tree, routing, ECO round and final stage are
# revision A's own, run on revision B's folder, so both revisions follow the
# same rules. The floorplan stage ends with the taps, so it writes the
# taps.odb that the grid stage reads.
# revb_stage: STAGE, INPUT, SCRIPT
define revb_stage
$(REVB_DIR)/$(1).stamp: FORCE $(2)
	$$(call stamp,$(3) $(REVB_SETTINGS) $(SDC_FILES) $(TOOL_FILES) $(2),revb $(1))

$(REVB_DIR)/$(1).odb: $(REVB_DIR)/$(1).stamp
	REVISION_A_DB=$(FLOW_DIR)/final.odb STAGE_DIR=$(REVB_DIR) $$(LAYOUT) $(3) > $(REVB_DIR)/$(1).log 2>&1 || { tail -20 $(REVB_DIR)/$(1).log; exit 1; }
endef
$(eval $(call revb_stage,taps,$(FLOW_DIR)/final.odb,flow/revb_floorplan.tcl))
$(eval $(call revb_stage,power,$(REVB_DIR)/taps.odb,flow/power.tcl))
$(eval $(call revb_stage,detail_place,$(REVB_DIR)/power.odb,flow/revb_place.tcl))
$(eval $(call revb_stage,cts,$(REVB_DIR)/detail_place.odb,flow/cts.tcl))
$(eval $(call revb_stage,global_route,$(REVB_DIR)/cts.odb,flow/global_route.tcl))
$(eval $(call revb_stage,detail_route,$(REVB_DIR)/global_route.odb,flow/detail_route.tcl))
$(eval $(call revb_stage,eco,$(REVB_DIR)/detail_route.odb,flow/eco.tcl))
$(eval $(call revb_stage,final,$(REVB_DIR)/eco.odb,flow/final.tcl))

revb-floorplan: $(REVB_DIR)/taps.odb
revb-power: $(REVB_DIR)/power.odb
revb-place: $(REVB_DIR)/detail_place.odb
revb-cts: $(REVB_DIR)/cts.odb
revb-global-route: $(REVB_DIR)/global_route.odb
revb-detail-route: $(REVB_DIR)/detail_route.odb
revb-eco: $(REVB_DIR)/eco.odb
revb-final: $(REVB_DIR)/final.odb
revb: revb-final

# GDS of the final layout
$(REVB_DIR)/final.gds: $(REVB_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(REVB_DIR)/final.def \
	  -rd gds_file=$@ -rd macros="$(MACRO_MASTERS)" -rd flavours="$(CELL_FLAVOURS)" > $(REVB_DIR)/gds.log 2>&1 || { tail -20 $(REVB_DIR)/gds.log; exit 1; }
	tail -1 $(REVB_DIR)/gds.log

revb-gds: $(REVB_DIR)/final.gds

# Final netlist against the RTL, in mode func
revb-equiv: $(REVB_DIR)/final.odb
	$(EQUIV) $(SYNTH_DIR) $(REVB_DIR)/final.v $(BUILD)/revb_equiv

# Timing and area at placement
$(REVB_DIR)/report.stamp: FORCE $(REVB_DIR)/detail_place.odb
	$(call stamp,flow/report.tcl $(SETTINGS) $(SDC_FILES) $(TOOL_FILES) $(REVB_DIR)/detail_place.odb,revb report)

$(REVB_DIR)/reports/summary.txt: $(REVB_DIR)/report.stamp
	STAGE_DIR=$(REVB_DIR) $(LAYOUT) flow/report.tcl > $(REVB_DIR)/report.log 2>&1 || { tail -20 $(REVB_DIR)/report.log; exit 1; }

revb-report: $(REVB_DIR)/reports/summary.txt
	cat $<
	head -11 $(REVB_DIR)/reports/worst_paths.txt

# Constraints and taps on the placed design
revb-early: $(REVB_DIR)/detail_place.odb
	signoff run signoff/parowan_dme_revb.toml --early $(REVB_DIR)/detail_place.def

# The layout that the outline and utilization checks read, by stage
REVB_CHECK_STAGE ?= final

# Outline, pins and macros against revision A
check-revb: $(REVB_DIR)/$(REVB_CHECK_STAGE).odb
	python3 scripts/check_revision_b.py --def $(REVB_DIR)/$(REVB_CHECK_STAGE).def --reference $(FLOW_DIR)/final.def \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# The same on the first ECO stage, the cut floorplan, which CI runs
check-revb-pins: $(REVB_DIR)/taps.odb
	python3 scripts/check_revision_b.py --def $(REVB_DIR)/taps.def --reference $(FLOW_DIR)/final.def \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# Revision B's utilization, from its own core
check-revb-utilization: $(REVB_DIR)/$(REVB_CHECK_STAGE).odb
	python3 scripts/check_utilization.py --revision-b --def $(REVB_DIR)/$(REVB_CHECK_STAGE).def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR) --revb-target $(REVB_UTILIZATION_PCT)

# Signal and power layers of the routed design
check-revb-layers: $(REVB_DIR)/final.odb
	python3 scripts/check_floorplan.py --routed --revision-b --def $(REVB_DIR)/final.def --settings flow/settings.tcl \
	  --limits signoff/parowan_dme.limits.toml --platform $(PLATFORM_DIR)

# Scan chains of the final netlist, traced and shifted
check-revb-scan: $(REVB_DIR)/final.odb
	python3 scripts/check_scan_chains.py --netlist $(REVB_DIR)/final.v --chains 16 \
	  --lef $(CELL_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACRO_MASTERS)))

# Insertion delay at the slow corner, from the final parasitics
check-revb-insertion-delay: $(REVB_DIR)/final.odb
	DB_FILE=$(REVB_DIR)/final.odb SPEF_FILE=$(REVB_DIR)/final.spef LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  REPORT_FILE=$(REVB_DIR)/reports/insertion_delay.txt $(LAYOUT) scripts/insertion_delay.tcl > $(REVB_DIR)/insertion_delay.log 2>&1; \
	  status=$$?; grep "^insertion\|^registers" $(REVB_DIR)/insertion_delay.log; exit $$status

# SLVT share of the final cells
check-revb-slvt: $(REVB_DIR)/final.odb
	python3 scripts/check_vt_mix.py --def $(REVB_DIR)/final.def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR) --slvt-max-pct $(SLVT_LIMIT_PCT)

# Spare cells inherited from revision A, within revision B's outline
check-revb-spares: $(REVB_DIR)/final.odb
	python3 scripts/check_spares.py --def $(REVB_DIR)/final.def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR) --flavours $(CELL_FLAVOURS) --report $(REVB_DIR)/reports/spares.txt

# Every own check of the final layout
# Each check runs, and the target fails when any of them fails.
REVB_CHECKS := check-revb check-revb-utilization check-revb-layers check-revb-scan check-revb-insertion-delay \
  check-revb-slvt check-revb-spares check-revb-selftest

revb-checks: $(REVB_DIR)/final.gds
	$(MAKE) -k $(REVB_CHECKS)

# Revision B's checks on bad inputs made from its placed and final layouts
check-revb-selftest: $(REVB_DIR)/detail_place.odb $(REVB_DIR)/final.odb
	REVB_DIR=$(REVB_DIR) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) bash tests/check_revb_selftest.sh

# Whole sign-off run of revision B, with the hand-off views it compares
revb-signoff-run: $(REVB_DIR)/final.gds handoff-revision_b
	signoff run signoff/parowan_dme_revb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Bump feed points of revision B's grid, written into its sign-off configuration
revb-bump-sources: $(REVB_DIR)/power.odb
	python3 scripts/bump_sources.py --def $(REVB_DIR)/power.def --settings flow/settings.tcl \
	  --config signoff/parowan_dme_revb.toml

# Picture of the placed design
doc/layout_placed_revb.png: $(REVB_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(REVB_DIR)/detail_place.def IMAGE_FILE=$@ \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(REVB_DIR)/picture.log 2>&1 || { tail -20 $(REVB_DIR)/picture.log; exit 1; }

revb-picture: doc/layout_placed_revb.png

revb-clean:
	rm -rf $(REVB_DIR)

clean: revb-clean
