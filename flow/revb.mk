# Revision B, the ECO on revision A's routed database

REVB_DIR := $(BUILD)/revb
REVB_SETTINGS := flow/settings_revb.tcl $(SETTINGS)

.PHONY: revb revb-floorplan revb-power revb-place revb-cts revb-global-route revb-report revb-early \
  check-revb check-revb-utilization check-revb-selftest revb-bump-sources revb-picture revb-clean

# Stages, each from the one before
# The power grid, clock tree and global route are revision A's own stages,
# run on revision B's folder, so both revisions follow the same rules. The
# floorplan stage ends with the taps, so it writes the taps.odb that the grid
# stage reads.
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

revb-floorplan: $(REVB_DIR)/taps.odb
revb-power: $(REVB_DIR)/power.odb
revb-place: $(REVB_DIR)/detail_place.odb
revb-cts: $(REVB_DIR)/cts.odb
revb-global-route: $(REVB_DIR)/global_route.odb
revb: revb-global-route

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

# Outline, pins and macros against revision A
check-revb: $(REVB_DIR)/detail_place.odb
	python3 scripts/check_revision_b.py --def $(REVB_DIR)/detail_place.def --reference $(FLOW_DIR)/final.def \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# Revision B's utilization, from its own core
check-revb-utilization: $(REVB_DIR)/global_route.odb
	python3 scripts/check_utilization.py --revision-b --def $(REVB_DIR)/global_route.def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR) --revb-target $(REVB_UTILIZATION_PCT)

# Both checks on bad inputs made from revision B's layout
check-revb-selftest: $(REVB_DIR)/detail_place.odb
	REVB_DIR=$(REVB_DIR) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) bash tests/check_revb_selftest.sh

# Bump feed points of revision B's grid, written into its sign-off configuration
revb-bump-sources: $(REVB_DIR)/power.odb
	python3 scripts/bump_sources.py --def $(REVB_DIR)/power.def --settings flow/settings.tcl \
	  --config signoff/parowan_dme_revb.toml

# Picture of the placed design
$(REVB_DIR)/layout_placed.png: $(REVB_DIR)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(REVB_DIR)/detail_place.def IMAGE_FILE=$@ \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(REVB_DIR)/picture.log 2>&1 || { tail -20 $(REVB_DIR)/picture.log; exit 1; }

revb-picture: $(REVB_DIR)/layout_placed.png

revb-clean:
	rm -rf $(REVB_DIR)

clean: revb-clean
