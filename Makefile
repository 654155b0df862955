# ------------------------------------------------------------------
# Makefile
# Build of the Zaniah-SIC block
# ------------------------------------------------------------------

THREADS   ?= 8
BUILD     ?= build/zaniah
RTL       ?= $(filter-out %_model.v,$(sort $(wildcard rtl/*.v)))

# The layout scripts read the ASAP7 platform from the flow's folder.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

SHELL        := bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

STAMPS  = $(BUILD)/stamps
LOGS    = $(BUILD)/logs
COMMON  = flow/common.tcl flow/settings.tcl tools/tools.mk tools/hold_repair.tcl

.PHONY: synth floorplan place equivalence early check-floorplan check-floorplan-selftest ci FORCE

# ------------------------------------------------------------------
# Input hashes
# ------------------------------------------------------------------
# A stage is redone when the content of its inputs changes. Each stamp
# holds the hash of its inputs and of the stamp before it, and is
# rewritten only when that hash moves.
define stamp
$(STAMPS)/$(1).hash: FORCE $(filter %.hash,$(2))
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,tools/synth.tcl tools/tools.mk constraints/func.sdc $(RTL)))
$(eval $(call stamp,1_floorplan,flow/floorplan.tcl $(COMMON) constraints/func.sdc $(STAMPS)/synth.hash))
$(eval $(call stamp,2_pdn,flow/pdn.tcl $(COMMON) $(STAMPS)/1_floorplan.hash))
$(eval $(call stamp,3_scan_swap,flow/scan_swap.tcl $(COMMON) $(STAMPS)/2_pdn.hash))
$(eval $(call stamp,4_place,flow/place.tcl flow/regions.tcl $(COMMON) $(STAMPS)/3_scan_swap.hash))
$(eval $(call stamp,5_clone,flow/clone.tcl $(COMMON) $(STAMPS)/4_place.hash))
$(eval $(call stamp,6_scan_stitch,flow/scan_stitch.tcl $(COMMON) $(STAMPS)/5_clone.hash))
$(eval $(call stamp,7_placed,flow/detail_place.tcl $(COMMON) $(STAMPS)/6_scan_stitch.hash))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synth: $(BUILD)/synth/zaniah.v

$(BUILD)/synth/zaniah.v: $(STAMPS)/synth.hash
	@test -n "$(RTL)" || (echo "synth: no RTL in rtl/"; exit 1)
	@mkdir -p $(@D) $(LOGS)
	$(SYNTHESIS) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@if $(SYNTHESIS_WARNINGS) $(LOGS)/synth.log; then echo "synth: constraints not applied"; rm -f $@; exit 1; fi

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# Stage, its script and the result it starts from
define stage
$(BUILD)/$(1).odb: $(STAMPS)/$(1).hash $(3)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
	@if $(LAYOUT_WARNINGS) $(LOGS)/$(1).log; then echo "$(1): constraints or objects not found"; rm -f $$@; exit 1; fi
endef

$(eval $(call stage,1_floorplan,floorplan,$(BUILD)/synth/zaniah.v))
$(eval $(call stage,2_pdn,pdn,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_scan_swap,scan_swap,$(BUILD)/2_pdn.odb))
$(eval $(call stage,4_place,place,$(BUILD)/3_scan_swap.odb))
$(eval $(call stage,5_clone,clone,$(BUILD)/4_place.odb))
$(eval $(call stage,6_scan_stitch,scan_stitch,$(BUILD)/5_clone.odb))
$(eval $(call stage,7_placed,detail_place,$(BUILD)/6_scan_stitch.odb))

floorplan: $(BUILD)/2_pdn.odb

place: $(BUILD)/7_placed.odb
	@cat $(BUILD)/reports/7_placed_wns.rpt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
equivalence: $(BUILD)/synth/zaniah.v $(BUILD)/7_placed.odb
	$(EQUIVALENCE) synth  $(BUILD)/synth/zaniah.v $(BUILD) $(RTL)
	$(EQUIVALENCE) placed $(BUILD)/7_placed.odb   $(BUILD) $(RTL)

early: $(BUILD)/7_placed.odb
	$(SIGNOFF) --early $(BUILD)/placed.def

check-floorplan: $(BUILD)/7_placed.odb
	python3 scripts/check_floorplan.py $(BUILD)/placed.def

# One SRAM of the west pair is turned to face the wrong way, which
# the check must refuse.
check-floorplan-selftest: $(BUILD)/7_placed.odb
	sed -E '/u_ram_rx\.u_macro fakeram_256x128/s/ FS ;| N ;| S ;| FN ;/ N ;/' $(BUILD)/placed.def > $(BUILD)/flipped.def
	@if python3 scripts/check_floorplan.py $(BUILD)/flipped.def; then \
	  echo "check-floorplan-selftest: the flipped SRAM was not found"; exit 1; \
	else \
	  echo "check-floorplan-selftest: the flipped SRAM was refused, as it must be"; \
	fi

# ------------------------------------------------------------------
# Model and bench
# ------------------------------------------------------------------
.PHONY: model-check bench bench-runs

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# The bench on the RTL, with its mutants, in a folder of its own
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j $(THREADS)

# Release 1.1's RTL and bench are frozen, so the landing check runs its
# bench without mutants and coverage, which the whole sign-off keeps.
bench-runs:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

# ------------------------------------------------------------------
# Landing check
# ------------------------------------------------------------------
ci: model-check bench-runs place equivalence early check-floorplan check-floorplan-selftest eco-model-check eco-bench

# ------------------------------------------------------------------
# Clock tree, routing and hand-off
# ------------------------------------------------------------------
include flow/backend.mk

# ------------------------------------------------------------------
# Functional ECO of release 1.2
# ------------------------------------------------------------------
include eco/eco.mk

# ------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------
include scripts/checks.mk

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
.PHONY: feed-points signoff

# The feed points follow the routed outline and are committed.
feed-points: $(BUILD)/final.odb
	DB=$(BUILD)/final.odb POWER_TOML=signoff/zaniah.power.toml $(LAYOUT) scripts/feed_points.tcl

# Release 1.1 first, then the ECO of release 1.2 on its layout
signoff: views feed-points
	$(SIGNOFF)
	$(MAKE) checks checks-selftest
	$(MAKE) eco-signoff

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
# Pictures are written under the build folder. The copies that the
# README shows are taken from the final layout.
.PHONY: picture power-picture

PICTURES      ?= $(BUILD)/pictures
UNIT_MAP      ?= $(PICTURES)/units.tsv
PICTURE       ?= $(PICTURES)/layout.png
POWER_PICTURE ?= $(PICTURES)/power.png
POWER_LEFS     = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

picture:
	@test -f $(DB) || (echo "picture: no database $(DB)"; exit 1)
	@mkdir -p $(dir $(UNIT_MAP)) $(dir $(PICTURE))
	DB=$(DB) UNIT_MAP=$(UNIT_MAP) $(LAYOUT) scripts/unit_map.tcl
	klayout -zz -rd units=$(UNIT_MAP) -rd png=$(PICTURE) -r scripts/layout_picture.py

# Cells take their sizes from the LEFs that the hot-spot check reads,
# SLVT included, so both build the same power map.
power-picture:
	@test -f $(DEF) || (echo "power-picture: no DEF $(DEF)"; exit 1)
	@test -f $(POWER_TABLE) || (echo "power-picture: no power table $(POWER_TABLE)"; exit 1)
	@mkdir -p $(dir $(POWER_PICTURE))
	klayout -zz -rd def_file=$(DEF) -rd power=$(POWER_TABLE) -rd lefs="$(POWER_LEFS)" \
	  -rd settings=flow/settings.tcl -rd png=$(POWER_PICTURE) -r scripts/power_picture.py

# ------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------
.PHONY: pin-table integration-figures

PIN_TABLE ?= doc/pins.rst

pin-table:
	@test -f $(DEF) || (echo "pin-table: no DEF $(DEF)"; exit 1)
	python3 scripts/pin_table.py $(DEF) $(PIN_TABLE)

# Clock, crossing, port and scan figures of the integration notes,
# timed with the parasitics of the hand-off views
FIGURE_SPEF ?= $(BUILD)/views/zaniah.spef
FIGURES      = $(CHECKS)/integration

integration-figures:
	@mkdir -p $(FIGURES)
	@for corner in $(CORNERS); do \
	  log=$(FIGURES)/figures_$$corner.log; \
	  CORNER=$$corner DB=$(DB) SPEF=$(FIGURE_SPEF) $(LAYOUT) scripts/integration_figures.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "FAIL integration-figures: corner $$corner, see $$log"; exit 1; }; \
	  grep -E '^(integration-figures|FIGURE|PASS|FAIL)' $$log; \
	done
	python3 scripts/check_scan_shift.py $(NETLIST) $(FIGURES)/chains.svh
