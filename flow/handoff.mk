# Hand-off views of the routed layout
# Each revision's views are built by the same rules from its own final
# layout, into a folder of their own. make handoff builds all three; a
# recursive make with REVISION set builds one.

# A speed grade's build holds that grade's views alone.
ifeq ($(SPEED_GRADE),1050)
HANDOFF_REVISIONS := revision_a revision_b revision_a1
else
HANDOFF_REVISIONS := grade_$(SPEED_GRADE)
endif
REVISION ?= $(firstword $(HANDOFF_REVISIONS))
HANDOFF_FROM_revision_a := $(FLOW_DIR)
HANDOFF_FROM_revision_b := $(REVB_DIR)
HANDOFF_FROM_revision_a1 := $(REVA1_DIR)
HANDOFF_FROM_grade_1150 := $(FLOW_DIR)
HANDOFF_TITLE_revision_a := revision A
HANDOFF_TITLE_revision_b := revision B
HANDOFF_TITLE_revision_a1 := revision A1
HANDOFF_TITLE_grade_1150 := revision A, 1.15 GHz grade
HANDOFF_FROM := $(HANDOFF_FROM_$(REVISION))
HANDOFF_DIR := $(BUILD)/handoff/$(REVISION)
export HANDOFF_TITLE := $(HANDOFF_TITLE_$(REVISION))
HANDOFF_WORK := $(HANDOFF_DIR)/work
VIEWS_DIR := views/$(REVISION)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_COMMON := flow/settings.tcl flow/handoff_common.tcl
STA = $(PINNED) sta -threads $(TOOL_THREADS) -no_init -no_splash -exit

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/parowan_dme_$(corner).spef)
HANDOFF_LARGE := $(addprefix $(HANDOFF_DIR)/parowan_dme.,gds def v) $(HANDOFF_SPEF)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/parowan_dme_$(mode)_$(corner).sdc))
HANDOFF_SMALL := $(HANDOFF_DIR)/parowan_dme.lef $(HANDOFF_SDC) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/parowan_dme_$(corner).lib)

.PHONY: handoff handoff-views check-handoff-selftest pin-table handoff-revision handoff-views-revision \
  $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix handoff-views-,$(HANDOFF_REVISIONS)) \
  $(addprefix pin-table-,$(HANDOFF_REVISIONS))

$(HANDOFF_WORK):
	mkdir -p $@

# Copies of the final layout
$(HANDOFF_DIR)/parowan_dme.gds: $(HANDOFF_FROM)/final.gds | $(HANDOFF_WORK)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/parowan_dme.,def v): $(HANDOFF_DIR)/parowan_dme.%: $(HANDOFF_FROM)/final.odb | $(HANDOFF_WORK)
	cp $(HANDOFF_FROM)/final.$* $@

# The kit has one set of extraction rules, so every corner's parasitics are
# the final layout's one extraction, given under each corner's name.
$(HANDOFF_SPEF): $(HANDOFF_FROM)/final.odb | $(HANDOFF_WORK)
	cp $(HANDOFF_FROM)/final.spef $@

# Abstract
$(HANDOFF_DIR)/parowan_dme.lef: $(HANDOFF_FROM)/final.odb flow/handoff_lef.tcl $(HANDOFF_COMMON) | $(HANDOFF_WORK)
	STAGE_DIR=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }

$(HANDOFF_WORK)/lef.check: $(HANDOFF_DIR)/parowan_dme.lef $(HANDOFF_DIR)/parowan_dme.def scripts/check_handoff_lef.py
	python3 scripts/check_handoff_lef.py --lef $< --def $(HANDOFF_DIR)/parowan_dme.def > $@.txt; \
	  status=$$?; cat $@.txt; [ $$status -eq 0 ] && cp $@.txt $@

# Constraints of each mode at each corner, resolved on the routed layout in a
# session that loads that corner alone
define handoff_sdc_rule
$(HANDOFF_DIR)/parowan_dme_%_$(1).sdc: $(HANDOFF_DIR)/parowan_dme.v $(HANDOFF_DIR)/parowan_dme_$(1).spef flow/handoff_sdc.tcl \
  $(SDC_FILES) $(HANDOFF_COMMON)
	HANDOFF_MODE=$$* HANDOFF_CORNER=$(1) HANDOFF_SDC=$$@ HANDOFF_NETLIST=$(HANDOFF_DIR)/parowan_dme.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/parowan_dme_$(1).spef $$(STA) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$*_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$$*_$(1).log; exit 1; }
	grep -h "^handoff_sdc:" $(HANDOFF_WORK)/sdc_$$*_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(corner))))

# Each SDC against the flow's constraints at its corner, in sessions of
# OpenSTA that read the hand-off netlist and parasitics
$(HANDOFF_WORK)/sdc.check: $(HANDOFF_SDC) $(HANDOFF_DIR)/parowan_dme.v $(HANDOFF_SPEF) \
  scripts/check_handoff_sdc.py scripts/handoff_slack.tcl $(SDC_FILES)
	python3 scripts/check_handoff_sdc.py \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--sdc $(mode):$(corner)=$(HANDOFF_DIR)/parowan_dme_$(mode)_$(corner).sdc)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/parowan_dme_$(corner).spef) --corners "$(HANDOFF_CORNERS)" \
	  --netlist $(HANDOFF_DIR)/parowan_dme.v --sta "$(STA)" --work $(HANDOFF_WORK)/sdc_check --report $@.txt && cp $@.txt $@

# Timing models
# Each corner's model is written from mode func's SDC of that corner, without
# the clock port's driving cell, which the writer can count into every arc,
# and without case analysis, so that scan_en and test_mode keep their arcs for
# the shift mode. Port delays, loads and derates are set aside by the writer
# itself.
$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_DIR)/parowan_dme_func_%.sdc
	grep -v -e '^set_driving_cell .*\[get_ports {clk}\]$$' -e '^set_case_analysis ' $< > $@
	grep -q '^create_clock .*\[get_ports {clk}\]$$' $@
	! grep -q -e '^set_driving_cell .*{clk}' -e '^set_case_analysis' $@

# The same session writes the model a second time under the shift mode's case
# analysis.
$(HANDOFF_WORK)/shift_case_%.sdc: $(HANDOFF_DIR)/parowan_dme_shift_%.sdc
	grep '^set_case_analysis ' $< > $@

$(HANDOFF_WORK)/model_%.lib $(HANDOFF_WORK)/shift_model_%.lib: $(HANDOFF_WORK)/model_%.sdc $(HANDOFF_WORK)/shift_case_%.sdc \
  $(HANDOFF_FROM)/final.odb flow/handoff_model.tcl $(HANDOFF_COMMON)
	STAGE_DIR=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$< \
	  HANDOFF_MODEL_OUT=$(HANDOFF_WORK)/model_$*.lib HANDOFF_MODEL_CASE_SDC=$(HANDOFF_WORK)/shift_case_$*.sdc \
	  HANDOFF_MODEL_CASE_OUT=$(HANDOFF_WORK)/shift_model_$*.lib \
	  $(LAYOUT) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# Every arc holds the block's derates: the writer puts them in the setup and
# hold arcs, and the delay arcs are scaled here. A top sets its own derate to
# one on the block's instances (doc/integration.rst). The inputs whose checks
# differ under the shift mode's case analysis get those checks too, under a
# condition on scan_en and test_mode. The written models stay for the hand-off
# self-test.
$(HANDOFF_DIR)/parowan_dme_%.lib: $(HANDOFF_WORK)/model_%.lib $(HANDOFF_WORK)/model_%.sdc $(HANDOFF_WORK)/shift_model_%.lib \
  $(HANDOFF_WORK)/shift_case_%.sdc scripts/derate_timing_model.py
	python3 scripts/derate_timing_model.py --sdc $(HANDOFF_WORK)/model_$*.sdc --input $< \
	  --case-model $(HANDOFF_WORK)/shift_model_$*.lib --case-sdc $(HANDOFF_WORK)/shift_case_$*.sdc --output $@
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_WORK)/,model_$(corner).lib model_$(corner).sdc \
  shift_model_$(corner).lib shift_case_$(corner).sdc))

# Checksums of the large views
$(HANDOFF_DIR)/MANIFEST.sha256: $(HANDOFF_LARGE) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --revision $(REVISION) --output $@ $(HANDOFF_LARGE)

# Sign-off compares every SDC in the folder, so only the built ones may stay.
handoff-revision: $(HANDOFF_LARGE) $(HANDOFF_SMALL) $(HANDOFF_DIR)/MANIFEST.sha256 $(HANDOFF_WORK)/lef.check $(HANDOFF_WORK)/sdc.check
	rm -f $(filter-out $(HANDOFF_SDC),$(wildcard $(HANDOFF_DIR)/*.sdc))
	cat $(HANDOFF_WORK)/lef.check
	tail -1 $(HANDOFF_WORK)/sdc.check
	grep -h "^registers_\(min\|mean\|max\)" $(addprefix $(HANDOFF_WORK)/clock_latency_,$(addsuffix .txt,$(HANDOFF_CORNERS)))

# The small views and the manifest into the folder that is committed
handoff-views-revision: handoff-revision
	mkdir -p $(VIEWS_DIR)
	rm -f $(filter-out $(addprefix $(VIEWS_DIR)/,$(notdir $(HANDOFF_SDC))),$(wildcard $(VIEWS_DIR)/*.sdc))
	cp $(HANDOFF_SMALL) $(HANDOFF_DIR)/MANIFEST.sha256 $(VIEWS_DIR)/

# Pin table of the integration notes
doc/pins_$(REVISION).rst: $(HANDOFF_DIR)/parowan_dme.def scripts/pin_table.py
	python3 scripts/pin_table.py --def $< --source "the final DEF of $(HANDOFF_TITLE) (make pin-table)" --output $@

# Both revisions, one recursive make each
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	$(MAKE) handoff-revision REVISION=$*

$(addprefix handoff-views-,$(HANDOFF_REVISIONS)): handoff-views-%:
	$(MAKE) handoff-views-revision REVISION=$*

$(addprefix pin-table-,$(HANDOFF_REVISIONS)): pin-table-%:
	$(MAKE) doc/pins_$*.rst REVISION=$*

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff-views: $(addprefix handoff-views-,$(HANDOFF_REVISIONS))
pin-table: $(addprefix pin-table-,$(HANDOFF_REVISIONS))

# The hand-off checks on bad views made from the good ones
check-handoff-selftest: $(HANDOFF_WORK)/lef.check $(HANDOFF_WORK)/sdc.check $(HANDOFF_WORK)/model_FF.lib $(HANDOFF_WORK)/model_FF.sdc
	HANDOFF_DIR=$(HANDOFF_DIR) STA="$(STA)" bash tests/check_handoff_selftest.sh

# Sign-off compares the committed small views with the built ones.
signoff-run: handoff-$(firstword $(HANDOFF_REVISIONS))

# The views in a top
# Two blocks share a clock in a top that is timed at each corner twice: with
# the timing model and flat, with the netlist and parasitics of both
# instances, under the top constraints made from that corner's SDC of each
# mode. The check reads the built views, so it stays out of CI.
# VIEWS_IN_TOP_ROOT can point it at views built in another checkout, and
# VIEWS_IN_TOP_CLOCK=ideal times both tops without the clock port's driving
# cell, in a folder of its own.
VIEWS_IN_TOP_ROOT ?= $(BUILD)/handoff
VIEWS_IN_TOP_FROM := $(VIEWS_IN_TOP_ROOT)/$(REVISION)
VIEWS_IN_TOP_CLOCK ?= driven
VIEWS_IN_TOP_WORK := $(BUILD)/views_in_top/$(REVISION)$(if $(filter ideal,$(VIEWS_IN_TOP_CLOCK)),_ideal_clock)
VIEWS_IN_TOP_FLAGS := $(if $(filter ideal,$(VIEWS_IN_TOP_CLOCK)),--ideal-clock)

.PHONY: check-views-in-top check-views-in-top-selftest check-views-in-top-revision check-views-in-top-selftest-revision \
  $(addprefix check-views-in-top-,$(HANDOFF_REVISIONS)) $(addprefix check-views-in-top-selftest-,$(HANDOFF_REVISIONS))

# The tops are timed in the layout tool's timer, the one that writes the
# models. Standalone OpenSTA passes no clock through a clock gate whose test
# enable is held at 1, so in mode shift it leaves every gated register, and
# with them the north outputs, untimed in the flat top (run 032).
VIEWS_IN_TOP_TIMER = $(PINNED) $(LAYOUT_TOOL) -threads 2 -exit

check-views-in-top-revision:
	mkdir -p $(VIEWS_IN_TOP_WORK)
	python3 scripts/check_views_in_top.py --views $(VIEWS_IN_TOP_FROM) --latency $(VIEWS_IN_TOP_FROM)/work \
	  --sta "$(VIEWS_IN_TOP_TIMER)" --known-warnings tools/timer_warnings.txt \
	  --work $(VIEWS_IN_TOP_WORK) --report $(VIEWS_IN_TOP_WORK)/report.txt $(VIEWS_IN_TOP_FLAGS)

# The self-test takes the flat results of the check again, so the check runs first.
check-views-in-top-selftest-revision:
	VIEWS_DIR=$(VIEWS_IN_TOP_FROM) FLAT_FROM=$(VIEWS_IN_TOP_WORK) WORK=$(VIEWS_IN_TOP_WORK)/selftest STA="$(VIEWS_IN_TOP_TIMER)" \
	  bash tests/check_views_in_top_selftest.sh

$(addprefix check-views-in-top-,$(HANDOFF_REVISIONS)): check-views-in-top-%:
	$(MAKE) check-views-in-top-revision REVISION=$*

$(addprefix check-views-in-top-selftest-,$(HANDOFF_REVISIONS)): check-views-in-top-selftest-%:
	$(MAKE) check-views-in-top-selftest-revision REVISION=$*

check-views-in-top: $(addprefix check-views-in-top-,$(HANDOFF_REVISIONS))
check-views-in-top-selftest: $(addprefix check-views-in-top-selftest-,$(HANDOFF_REVISIONS))

# The abstract in a placed top
# Two blocks of one revision stand side by side in a top that keeps revision
# A's outline for each, with a top pin for every block port. The top is
# powered from Pad straps along the bump rows and routed, and the check holds
# every block pin and supply strap to be reached, with no router violation.
# It reads the built views and reruns when their content changes, so it stays
# out of CI. PLACED_TOP_ROOT can point it at views built in another checkout.
PLACED_TOP_ROOT ?= $(BUILD)/handoff
PLACED_TOP_FROM := $(PLACED_TOP_ROOT)/$(REVISION)
PLACED_TOP_WORK := $(BUILD)/placed_top/$(REVISION)
PLACED_TOP_INPUTS := $(PLACED_TOP_FROM)/parowan_dme.lef $(PLACED_TOP_FROM)/parowan_dme.v flow/placed_top.tcl flow/settings.tcl \
  scripts/check_placed_top.py scripts/check_views_in_top.py $(TOOL_FILES)

.PHONY: check-placed-top check-placed-top-revision check-placed-top-selftest $(addprefix check-placed-top-,$(HANDOFF_REVISIONS))

$(PLACED_TOP_WORK)/inputs.stamp: FORCE
	$(call stamp,$(PLACED_TOP_INPUTS),placed top $(PLACED_TOP_FROM))

$(PLACED_TOP_WORK)/passed: $(PLACED_TOP_WORK)/inputs.stamp
	rm -f $@
	python3 scripts/check_placed_top.py --lef $(PLACED_TOP_FROM)/parowan_dme.lef --netlist $(PLACED_TOP_FROM)/parowan_dme.v \
	  --platform $(PLATFORM_DIR) --layout "$(LAYOUT)" --work $(PLACED_TOP_WORK) --report $(PLACED_TOP_WORK)/report.txt
	cp $(PLACED_TOP_WORK)/report.txt $@

check-placed-top-revision: $(PLACED_TOP_WORK)/passed
	tail -1 $<

$(addprefix check-placed-top-,$(HANDOFF_REVISIONS)): check-placed-top-%:
	$(MAKE) check-placed-top-revision REVISION=$*

check-placed-top: $(addprefix check-placed-top-,$(HANDOFF_REVISIONS))

# The check on bad abstracts and spoiled router results, each of which must fail
check-placed-top-selftest:
	VIEWS_DIR=$(PLACED_TOP_FROM) WORK=$(PLACED_TOP_WORK)/selftest LAYOUT="$(LAYOUT)" bash tests/check_placed_top_selftest.sh
