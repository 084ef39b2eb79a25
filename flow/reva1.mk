# Revision A1, a metal-only functional ECO on revision A's routed database

REVA1_BUILD := build/reva1
REVA1_SRC := $(REVA1_BUILD)/src
REVA1_PATCHES := $(sort $(wildcard eco/reva1/*.patch))
REVA1_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv model/*.py doc/*.rst tests/cases/*.hex))
REVA1_CASE_FILES := $(sort $(wildcard tests/cases/reva1/*.hex))

.PHONY: reva1-src reva1-cases reva1-synth reva1-delta reva1-plan reva1-eco reva1-route reva1-final reva1-gds reva1-equiv reva1 \
  check-reva1-layers check-reva1-scan check-reva1-insertion-delay check-reva1-spares check-reva1-reset-x reva1-signoff-run

REVA1_DIR := $(REVA1_BUILD)/layout
REVA1_SYNTH_DIR := $(REVA1_BUILD)/synth
REVA1_DELTA_DIR := $(REVA1_BUILD)/delta

# Patched copy
# The base's sources are copied and every patch applied, so that the base
# files stay those of revisions A and B.
$(REVA1_SRC)/src.stamp: FORCE
	$(call stamp,$(REVA1_BASE_FILES) $(REVA1_CASE_FILES) $(REVA1_PATCHES),reva1 src)

$(REVA1_SRC)/applied: $(REVA1_SRC)/src.stamp
	rm -rf $(REVA1_SRC)/rtl $(REVA1_SRC)/tb $(REVA1_SRC)/model $(REVA1_SRC)/doc $(REVA1_BUILD)/cases
	mkdir -p $(REVA1_SRC) $(REVA1_BUILD)/cases
	cp -r rtl tb model doc $(REVA1_SRC)/
	cp tests/cases/*.hex $(REVA1_BUILD)/cases/
	$(if $(REVA1_CASE_FILES),cp $(REVA1_CASE_FILES) $(REVA1_BUILD)/cases/)
	for file in $(REVA1_PATCHES); do patch -s -p1 -d $(REVA1_SRC) < $$file || exit 1; done
	touch $@

reva1-src: $(REVA1_SRC)/applied

# Revision A1's own cases, written by the patched case generator into
# tests/cases/reva1, which is committed; make reva1-src then copies them.
reva1-cases: $(REVA1_SRC)/applied
	cd $(REVA1_SRC) && python3 model/gen_cases.py $(abspath tests/cases/reva1)

# Synthesis of the patched RTL, the netlist that equivalence compares with
REVA1_RTL_FILES := $(patsubst rtl/%,$(REVA1_SRC)/rtl/%,$(RTL_FILES))

# The recursive make builds the netlist by the base's own rule.
ifneq ($(SYNTH_DIR),$(REVA1_SYNTH_DIR))
$(REVA1_SYNTH_DIR)/parowan_dme.v: $(REVA1_SRC)/applied FORCE
	$(MAKE) BUILD=$(REVA1_BUILD) RTL_FILES="$(REVA1_RTL_FILES)" synth
endif

reva1-synth: $(REVA1_SYNTH_DIR)/parowan_dme.v

# The change's logic on the spare kinds
# eco/reva1/delta.sv is the difference between the patched RTL and revision
# A's netlist, written on nets of the routed layout. Synthesis maps it onto
# the spare cells' kinds alone.
SPARE_GATES = $(shell sed -n '/^set spare_kinds {/,/}/p' flow/settings.tcl | tr -d '{}' | tr ' ' '\n' | grep '_ASAP7_' | grep -v '^SDF')

$(REVA1_DELTA_DIR)/delta.stamp: FORCE
	$(call stamp,eco/reva1/delta.sv flow/settings.tcl tools/synth_delta.tcl $(TOOL_FILES),reva1 delta)

$(REVA1_DELTA_DIR)/delta.v: $(REVA1_DELTA_DIR)/delta.stamp
	DELTA_RTL=eco/reva1/delta.sv DELTA_TOP=reva1_delta DELTA_DIR=$(REVA1_DELTA_DIR) SPARE_MASTERS="$(SPARE_GATES)" \
	  $(SYNTH_DELTA) > $(REVA1_DELTA_DIR)/synth.log 2>&1 || { tail -20 $(REVA1_DELTA_DIR)/synth.log; exit 1; }
	cat $(REVA1_DELTA_DIR)/cells.rpt

reva1-delta: $(REVA1_DELTA_DIR)/delta.v

# Stages on revision A's final database
# The plan maps the change's gates onto spares near their loads. The ECO
# stage connects them, the route stage lays the changed nets with every other
# wire held, and the routes are spliced into the connected layout, which the
# final stage of revision A then reports on.
$(REVA1_DIR)/plan.stamp: FORCE $(REVA1_DELTA_DIR)/delta.v $(FLOW_DIR)/final.odb
	$(call stamp,scripts/eco_map.py eco/reva1/bindings.txt flow/settings.tcl $(REVA1_DELTA_DIR)/delta.v $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v,reva1 plan)

$(REVA1_DIR)/plan.tcl: $(REVA1_DIR)/plan.stamp
	python3 scripts/eco_map.py --delta $(REVA1_DELTA_DIR)/delta.v --bindings eco/reva1/bindings.txt \
	  --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v --settings flow/settings.tcl \
	  --plan $@ --report $(REVA1_DIR)/spares_used.txt --registers $(REVA1_DIR)/registers.txt

reva1-plan: $(REVA1_DIR)/plan.tcl

# reva1_stage: STAGE, INPUT, SCRIPT
define reva1_stage
$(REVA1_DIR)/$(1).stamp: FORCE $(2)
	$$(call stamp,$(3) $(SETTINGS) $(SDC_FILES) $(TOOL_FILES) $(2),reva1 $(1))

$(REVA1_DIR)/$(1).odb: $(REVA1_DIR)/$(1).stamp
	REVISION_A_DB=$(FLOW_DIR)/final.odb ECO_PLAN=$(REVA1_DIR)/plan.tcl STAGE_DIR=$(REVA1_DIR) \
	  $$(LAYOUT) $(3) > $(REVA1_DIR)/$(1).log 2>&1 || { tail -20 $(REVA1_DIR)/$(1).log; exit 1; }
endef
$(eval $(call reva1_stage,eco_connect,$(REVA1_DIR)/plan.tcl $(FLOW_DIR)/final.odb,flow/reva1_eco.tcl))

# The route stage writes a DEF of the changed nets' routes alone.
$(REVA1_DIR)/route.stamp: FORCE $(REVA1_DIR)/eco_connect.odb
	$(call stamp,flow/reva1_route.tcl flow/settings_reva1.tcl $(SETTINGS) $(TOOL_FILES) $(REVA1_DIR)/eco_connect.def,reva1 route)

$(REVA1_DIR)/route.def: $(REVA1_DIR)/route.stamp
	STAGE_DIR=$(REVA1_DIR) $(LAYOUT) flow/reva1_route.tcl > $(REVA1_DIR)/route.log 2>&1 || { tail -20 $(REVA1_DIR)/route.log; exit 1; }
	grep "^reva1_route:\|Completing 100%" $(REVA1_DIR)/route.log | tail -2

$(REVA1_DIR)/spliced.def: $(REVA1_DIR)/route.def scripts/splice_routes.py
	python3 scripts/splice_routes.py --base $(REVA1_DIR)/eco_connect.def --routes $< \
	  --nets $(REVA1_DIR)/changed_nets.txt --output $@

$(eval $(call reva1_stage,eco,$(REVA1_DIR)/spliced.def,flow/reva1_load.tcl))
$(eval $(call reva1_stage,final,$(REVA1_DIR)/eco.odb,flow/final.tcl))

reva1-eco: $(REVA1_DIR)/eco_connect.odb
reva1-route: $(REVA1_DIR)/spliced.def
reva1-final: $(REVA1_DIR)/final.odb
	cat $(REVA1_DIR)/reports/final_summary.txt

$(REVA1_DIR)/final.gds: $(REVA1_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(REVA1_DIR)/final.def \
	  -rd gds_file=$@ -rd macros="$(MACRO_MASTERS)" -rd flavours="$(CELL_FLAVOURS)" > $(REVA1_DIR)/gds.log 2>&1 || { tail -20 $(REVA1_DIR)/gds.log; exit 1; }
	tail -1 $(REVA1_DIR)/gds.log

reva1-gds: $(REVA1_DIR)/final.gds
reva1: reva1-gds $(REVA1_SYNTH_DIR)/parowan_dme.v

# Final netlist against the patched RTL's netlist, in mode func
# The spare flops of the count take the names of the registers they hold.
reva1-equiv: $(REVA1_DIR)/final.odb $(REVA1_SYNTH_DIR)/parowan_dme.v
	EQUIV_RENAME=$(REVA1_DIR)/registers.txt $(EQUIV) $(REVA1_SYNTH_DIR) $(REVA1_DIR)/final.v $(REVA1_BUILD)/equiv

# Own checks of the final layout
check-reva1-layers: $(REVA1_DIR)/final.odb
	python3 scripts/check_floorplan.py --routed --def $(REVA1_DIR)/final.def --settings flow/settings.tcl \
	  --limits signoff/parowan_dme.limits.toml --platform $(PLATFORM_DIR) --flavours $(CELL_FLAVOURS)

check-reva1-scan: $(REVA1_DIR)/final.odb
	python3 scripts/check_scan_chains.py --netlist $(REVA1_DIR)/final.v --chains 16 \
	  --lef $(CELL_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACRO_MASTERS)))

check-reva1-insertion-delay: $(REVA1_DIR)/final.odb
	DB_FILE=$(REVA1_DIR)/final.odb SPEF_FILE=$(REVA1_DIR)/final.spef LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  REPORT_FILE=$(REVA1_DIR)/reports/insertion_delay.txt $(LAYOUT) scripts/insertion_delay.tcl > $(REVA1_DIR)/insertion_delay.log 2>&1; \
	  status=$$?; grep "^insertion\|^registers" $(REVA1_DIR)/insertion_delay.log; exit $$status

# The spares that the change uses are listed, the others held to the base's rules.
check-reva1-spares: $(REVA1_DIR)/final.odb
	python3 scripts/check_spares.py --allow-used --def $(REVA1_DIR)/final.def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR) --flavours $(CELL_FLAVOURS) --report $(REVA1_DIR)/reports/spares.txt

# Control outputs after a minimum reset, on the patched RTL
check-reva1-reset-x:
	python3 scripts/check_reset_x.py --work $(REVA1_BUILD)/reset_x --patch eco/reva1/rtl.patch

# Whole sign-off
REVA1_CHECKS := check-reva1-layers check-reva1-scan check-reva1-insertion-delay check-reva1-spares check-reva1-reset-x

reva1-signoff-run: $(REVA1_DIR)/final.gds $(REVA1_SYNTH_DIR)/parowan_dme.v handoff-revision_a1
	signoff run signoff/parowan_dme-reva1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

SIGNOFF_CHECKS_A1 = reva1-signoff-run reva1-equiv $(REVA1_CHECKS)
