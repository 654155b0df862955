# ------------------------------------------------------------------
# compact.mk
# Build and sign-off of the compact derivative
# ------------------------------------------------------------------

COMPACT_BUILD   = build/zaniah_compact
COMPACT_MAKE    = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD)
COMPACT_SIGNOFF = signoff run signoff/zaniah_compact.toml $(SIGNOFF_VARS_zaniah_compact)
COMPACT_ROUTED  = build/signoff/zaniah_compact_routed
RELEASE_COMPACT ?=

.PHONY: compact compact-place compact-views compact-checks compact-signoff compact-ci

# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------
# The fix's patched copy of the RTL, synthesized once with the
# release's script and settings for both.
RTL_zaniah_compact       = $(RTL_zaniah_metal)
SDC_zaniah_compact       = constraints/func.sdc
SYNTH_zaniah_compact     = $(SYNTH_zaniah_metal)
SETTINGS_zaniah_compact  = flow/settings_compact.tcl
SOURCED_zaniah_compact   = flow/settings_spare.tcl
SOURCES_zaniah_compact   = $(METAL_SRC)/design.json
PINS_zaniah_compact      = flow/pins_compact.tsv
CTS_START_zaniah_compact = 7_spares
FINISH_zaniah_compact    = routed

$(eval $(call stamp,zaniah_compact,synth,$(METAL_BUILD)/stamps/synth.hash))

$(COMPACT_BUILD)/synth/zaniah.v: $(COMPACT_BUILD)/stamps/synth.hash $(METAL_BUILD)/synth/zaniah.v
	rm -rf $(COMPACT_BUILD)/synth
	cp -r $(METAL_BUILD)/synth $(COMPACT_BUILD)/synth

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# F1's pins, which are E1's, keep their edge and order in the smaller
# outline. The table is committed.
pins-compact:
	python3 scripts/pin_scale.py flow/pins_e1.tsv flow/pins_compact.tsv 216.432 144.180 196.560 131.220 57.984 45.024

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
$(eval $(call placement_rules,zaniah_compact))

# Spare groups go into the free sites right after detailed placement.
$(eval $(call stamp,zaniah_compact,7_spares,flow/spares.tcl $(call common,zaniah_compact) build/zaniah_compact/stamps/7_placed.hash))
$(eval $(call stage,zaniah_compact,7_spares,spares,build/zaniah_compact/7_placed.odb))
$(COMPACT_BUILD)/spared.def: $(COMPACT_BUILD)/7_spares.odb ;

$(eval $(call routing_rules,zaniah_compact))

compact-place: $(COMPACT_BUILD)/7_spares.odb
	@cat $(COMPACT_BUILD)/reports/7_placed_wns.rpt

# ------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------
# The first round repairs setup and hold on the sign-off's parasitics
# with the functional constraints, and scan_en timed as in shift. The
# second times the shift mode with its own constraints on the flow's
# extraction of the first round's result.
$(COMPACT_BUILD)/routed.def $(COMPACT_BUILD)/routed.v: $(COMPACT_BUILD)/routed.odb ;

$(COMPACT_ROUTED)/parasitics/SS.spef $(COMPACT_ROUTED)/parasitics/FF.spef &: $(COMPACT_BUILD)/routed.def \
                                                                              $(COMPACT_BUILD)/routed.gds
	$(COMPACT_SIGNOFF) -D layout=routed --only parasitics --out $(COMPACT_ROUTED)

$(eval $(call stamp,zaniah_compact,eco_func,flow/eco.tcl $(call common,zaniah_compact) constraints/func.sdc build/zaniah_compact/stamps/routed.hash))
$(eval $(call stamp,zaniah_compact,final,flow/eco.tcl $(call common,zaniah_compact) constraints/shift.sdc build/zaniah_compact/stamps/eco_func.hash))

$(COMPACT_BUILD)/eco_func.odb: $(COMPACT_BUILD)/stamps/eco_func.hash $(COMPACT_BUILD)/routed.odb $(COMPACT_ROUTED)/parasitics/SS.spef
	@mkdir -p $(COMPACT_BUILD)/logs
	ECO_START=routed ECO_NAME=eco_func ECO_HOLD_MARGIN=2 SIGNOFF_DIR=$(COMPACT_ROUTED) \
	  $(call LAYOUT_IN,$(COMPACT_BUILD),$(SETTINGS_zaniah_compact)) flow/eco.tcl > $(COMPACT_BUILD)/logs/eco_func.log 2>&1 \
	  || (tail -20 $(COMPACT_BUILD)/logs/eco_func.log; exit 1)
	@if $(LAYOUT_WARNINGS) $(COMPACT_BUILD)/logs/eco_func.log; then echo "eco_func: constraints or objects not found"; rm -f $@; exit 1; fi

$(COMPACT_BUILD)/final.odb: $(COMPACT_BUILD)/stamps/final.hash $(COMPACT_BUILD)/eco_func.odb
	@mkdir -p $(COMPACT_BUILD)/logs
	ECO_START=eco_func ECO_NAME=final ECO_HOLD_MARGIN=2 ECO_MODE=shift ECO_EXTRACT=1 \
	  $(call LAYOUT_IN,$(COMPACT_BUILD),$(SETTINGS_zaniah_compact)) flow/eco.tcl > $(COMPACT_BUILD)/logs/final.log 2>&1 \
	  || (tail -20 $(COMPACT_BUILD)/logs/final.log; exit 1)
	@if $(LAYOUT_WARNINGS) $(COMPACT_BUILD)/logs/final.log; then echo "final: constraints or objects not found"; rm -f $@; exit 1; fi

$(eval $(call view_rules,zaniah_compact))

compact: $(COMPACT_BUILD)/final.odb $(COMPACT_BUILD)/final.gds
	@cat $(COMPACT_BUILD)/reports/10_droute_wns.rpt $(COMPACT_BUILD)/reports/eco_wns.rpt

compact-views: compact
	$(COMPACT_MAKE) views

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------
# The modem's M8 straps keep their pitch over the smaller die. The
# table is written from the routed layout and committed.
compact-feed-points: $(COMPACT_BUILD)/routed.odb
	DB=$< POWER_TOML=signoff/zaniah_compact.power.toml $(call LAYOUT_IN,$(COMPACT_BUILD),$(SETTINGS_zaniah_compact)) scripts/feed_points.tcl

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# The project's checks on the final layout with the sign-off's power
# table, the spare plan with bounds from the derivative's own cell
# area, and the floorplan with its chains and spares.
COMPACT_POWER_TABLE = build/signoff/zaniah_compact/power/instances.tsv
COMPACT_LEFS        = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
COMPACT_SPARE_SHARE = 0.5,2.0

.PHONY: compact-check-floorplan compact-check-spares compact-leakage compact-leakage-selftest

compact-check-floorplan: $(COMPACT_BUILD)/spared.def
	GRADE_SETTINGS=$(SETTINGS_zaniah_compact) python3 scripts/check_floorplan.py \
	  --floorplan $(COMPACT_BUILD)/1_floorplan.def $(COMPACT_BUILD)/spared.def

compact-check-spares: $(NETLIST)
	@mkdir -p $(COMPACT_BUILD)/checks
	python3 scripts/check_spares.py --budget-share $(COMPACT_SPARE_SHARE) base $(NETLIST) $(SOURCED_zaniah_compact) \
	  $(COMPACT_BUILD)/checks/spares.tsv $(COMPACT_LEFS)

# Standard-cell leakage at TT against release 1.1's bound, from the
# power breakdown of the final layout
COMPACT_LEAKAGE_MW = 0.0266
COMPACT_BREAKDOWN  = $(COMPACT_BUILD)/checks/power_breakdown_TT.rpt

define leakage_bound
	@awk -v bound=$(COMPACT_LEAKAGE_MW) '$$1 == "FIGURE" && $$2 == "leakage_std_cells_tt_mw" { found = 1; value = $$3 } \
	  END { if (!found) { print "FAIL leakage: no standard-cell leakage in $(1)"; exit 1 } \
	        if (value > bound) { printf "FAIL leakage: standard cells leak %.4f mW at TT, over %.4f mW\n", value, bound; exit 1 } \
	        printf "PASS leakage: standard cells leak %.4f mW at TT, bound %.4f mW\n", value, bound }' $(1)
endef

compact-leakage:
	$(COMPACT_MAKE) power-breakdown CORNERS_POWER=TT SPEF_DIR=build/signoff/zaniah_compact/parasitics \
	  POWER_ACTIVITY=build/signoff/zaniah_compact/activity/activity.tcl
	$(call leakage_bound,$(COMPACT_BREAKDOWN))

# A report whose standard cells leak 0.0300 mW must be refused.
compact-leakage-selftest: CHECKS = $(COMPACT_BUILD)/checks
compact-leakage-selftest:
	@mkdir -p $(COMPACT_BUILD)/checks
	sed -E 's/^(FIGURE leakage_std_cells_tt_mw) .*/\1 0.030000/' $(COMPACT_BREAKDOWN) > $(COMPACT_BUILD)/checks/leaky_breakdown.rpt
	$(call expect_failure,compact-leakage-selftest,$(MAKE) --no-print-directory compact-leakage-bound \
	  COMPACT_BREAKDOWN=$(COMPACT_BUILD)/checks/leaky_breakdown.rpt,over 0.0266 mW)

.PHONY: compact-leakage-bound
compact-leakage-bound:
	$(call leakage_bound,$(COMPACT_BREAKDOWN))

compact-checks: compact
	$(COMPACT_MAKE) checks POWER_TABLE=$(COMPACT_POWER_TABLE) SYNTH_NETLIST=$(COMPACT_BUILD)/synth/zaniah.v
	$(COMPACT_MAKE) compact-check-spares check-spares-selftest check-spare-scan-selftest
	$(MAKE) --no-print-directory compact-check-floorplan compact-floorplan-selftest
	$(MAKE) --no-print-directory compact-leakage compact-leakage-selftest

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# The frozen check compares ports and pin order with layout F1, which
# must be built first.
compact-signoff: compact-views $(METAL_BUILD)/final.def $(METAL_SRC)/design.json
	$(COMPACT_SIGNOFF) $(RELEASE_COMPACT)
	$(MAKE) --no-print-directory compact-checks

# ------------------------------------------------------------------
# Landing check
# ------------------------------------------------------------------
# Through the spare stage, from the synthesis of the fix's patched
# copy, with the early sign-off, the floorplan check with its chains
# and spares, and equivalence of the spared layout.
compact-ci: $(COMPACT_BUILD)/7_spares.odb
	$(EQUIVALENCE) placed $(COMPACT_BUILD)/7_spares.odb $(COMPACT_BUILD) $(RTL_zaniah_compact)
	$(COMPACT_SIGNOFF) --early $(COMPACT_BUILD)/spared.def
	$(MAKE) --no-print-directory compact-check-floorplan compact-floorplan-selftest
	$(COMPACT_MAKE) compact-check-spares NETLIST=$(COMPACT_BUILD)/checks/7_spares.v

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
# The final layout by unit, and its spare groups over the whole die
.PHONY: compact-picture

compact-picture: $(COMPACT_BUILD)/final.odb
	$(COMPACT_MAKE) picture DB=$(COMPACT_BUILD)/final.odb
	klayout -zz -rd units=$(COMPACT_BUILD)/pictures/units.tsv -rd cells=$(COMPACT_BUILD)/reports/spare_cells.tsv \
	  -rd labels=0 -rd box=die -rd png=$(COMPACT_BUILD)/pictures/spares.png -r scripts/eco_picture.py
