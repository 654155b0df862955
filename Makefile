# ------------------------------------------------------------------
# Makefile
# Build of the Zaniah-SIC block
# ------------------------------------------------------------------

THREADS   ?= 8
BUILD     ?= build/zaniah

# Parallel simulations of the bench runs and mutants; they do not
# change any result.
BENCH_JOBS ?= 12

# The layout scripts read the ASAP7 platform from the flow's folder.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

SHELL        := bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

.PHONY: synth floorplan place equivalence early check-floorplan check-floorplan-selftest ci FORCE

# ------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------
# Each configuration has its build folder build/NAME, its RTL, its
# functional constraints and its settings. The 1.125 GHz grade is
# zaniah, its functional ECO zaniah_eco, and the 1.2 GHz grade
# zaniah_1200, which lays out the ECO's patched RTL anew.
ECO_BUILD    = build/zaniah_eco
ECO_SRC      = $(ECO_BUILD)/src
RELEASE_RTL  = $(filter-out %_model.v,$(sort $(wildcard rtl/*.v)))
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RELEASE_RTL))

RTL_zaniah             = $(RELEASE_RTL)
SDC_zaniah             = constraints/func.sdc
SYNTH_zaniah           = SYNTH_VT="LVT RVT" SYNTH_DONT_USE= SYNTH_GOAL=balanced
SETTINGS_zaniah        =

RTL_zaniah_eco         = $(ECO_RTL)
SDC_zaniah_eco         = constraints/func.sdc
SYNTH_zaniah_eco       = SYNTH_VT="LVT RVT" SYNTH_DONT_USE= SYNTH_GOAL=balanced
SETTINGS_zaniah_eco    =
SOURCES_zaniah_eco     = $(ECO_SRC)/design.json
SIGNOFF_VARS_zaniah_eco = -D build=$(ECO_BUILD) -D src=$(ECO_SRC)

# The 1.2 GHz grade lays out release 1.2's RTL with the pilot set
# taken at the first beat (pilot_set/), from a copy of its own.
GRADE_SRC    = build/zaniah_1200/src
GRADE_RTL    = $(addprefix $(GRADE_SRC)/,$(RELEASE_RTL))

RTL_zaniah_1200        = $(GRADE_RTL)
SDC_zaniah_1200        = constraints/func_1200.sdc
SYNTH_zaniah_1200      = SYNTH_VT="LVT RVT" SYNTH_DONT_USE=*_ASAP7_75t_R SYNTH_GOAL=speed
SETTINGS_zaniah_1200   = flow/settings_1200.tcl
SOURCES_zaniah_1200    = $(GRADE_SRC)/design.json
SIGNOFF_VARS_zaniah_1200 = -D src=$(GRADE_SRC)

CONFIG    = $(notdir $(BUILD))
RTL       = $(RTL_$(CONFIG))
FUNC_SDC  = $(SDC_$(CONFIG))
STAMPS    = $(BUILD)/stamps
LOGS      = $(BUILD)/logs

# Layout scripts shared by every stage of a configuration, with the
# files that its settings source
common = flow/common.tcl flow/settings.tcl tools/tools.mk tools/hold_repair.tcl $(SETTINGS_$(1)) $(SOURCED_$(1))

# ------------------------------------------------------------------
# Input hashes
# ------------------------------------------------------------------
# A stage is redone when the content of its inputs changes. Each stamp
# holds the hash of its inputs and of the stamp before it, and is
# rewritten only when that hash moves. SETTINGS are words that the
# stage reads from its command line.
# $(call stamp,CONFIG,STAMP,INPUTS,SETTINGS)
define stamp
build/$(1)/stamps/$(2).hash: FORCE $(filter %.hash,$(3))
	@mkdir -p $$(@D)
	@{ cat $(3); echo "$(4)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# $(call synthesis_rules,CONFIG)
define synthesis_rules
$(call stamp,$(1),synth,tools/synth.tcl tools/tools.mk $(SDC_$(1)) $(RTL_$(1)),$(SYNTH_$(1)))
build/$(1)/stamps/synth.hash: $(SOURCES_$(1))

build/$(1)/synth/zaniah.v: build/$(1)/stamps/synth.hash
	@test -n "$(RTL_$(1))" || (echo "synth: no RTL for $(1)"; exit 1)
	@mkdir -p $$(@D) build/$(1)/logs
	$(call SYNTHESIS_IN,build/$(1),$(RTL_$(1)),$(SDC_$(1)),$(SYNTH_$(1))) > build/$(1)/logs/synth.log 2>&1 \
	  || (tail -20 build/$(1)/logs/synth.log; exit 1)
	@if $(SYNTHESIS_WARNINGS) build/$(1)/logs/synth.log; then echo "synth: constraints not applied"; rm -f $$@; exit 1; fi
endef

$(foreach config,zaniah zaniah_eco zaniah_1200,$(eval $(call synthesis_rules,$(config))))

synth: $(BUILD)/synth/zaniah.v

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# $(call stage,CONFIG,STAGE,SCRIPT,START): a stage, its script and the
# result it starts from
define stage
build/$(1)/$(2).odb: build/$(1)/stamps/$(2).hash $(4)
	@mkdir -p build/$(1)/logs
	$(call LAYOUT_IN,build/$(1),$(SETTINGS_$(1))) flow/$(3).tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || (tail -20 build/$(1)/logs/$(2).log; exit 1)
	@if $(LAYOUT_WARNINGS) build/$(1)/logs/$(2).log; then echo "$(2): constraints or objects not found"; rm -f $$@; exit 1; fi
endef

# $(call placement_rules,CONFIG)
define placement_rules
$(call stamp,$(1),1_floorplan,flow/floorplan.tcl $(call common,$(1)) $(SDC_$(1)) $(PINS_$(1)) build/$(1)/stamps/synth.hash)
$(call stamp,$(1),2_pdn,flow/pdn.tcl $(call common,$(1)) build/$(1)/stamps/1_floorplan.hash)
$(call stamp,$(1),3_scan_swap,flow/scan_swap.tcl $(call common,$(1)) build/$(1)/stamps/2_pdn.hash)
$(call stamp,$(1),4_place,flow/place.tcl flow/regions.tcl $(call common,$(1)) build/$(1)/stamps/3_scan_swap.hash)
$(call stamp,$(1),5_clone,flow/clone.tcl $(call common,$(1)) build/$(1)/stamps/4_place.hash)
$(call stamp,$(1),6_scan_stitch,flow/scan_stitch.tcl $(call common,$(1)) build/$(1)/stamps/5_clone.hash)
$(call stamp,$(1),7_placed,flow/detail_place.tcl $(call common,$(1)) build/$(1)/stamps/6_scan_stitch.hash)

$(call stage,$(1),1_floorplan,floorplan,build/$(1)/synth/zaniah.v)
$(call stage,$(1),2_pdn,pdn,build/$(1)/1_floorplan.odb)
$(call stage,$(1),3_scan_swap,scan_swap,build/$(1)/2_pdn.odb)
$(call stage,$(1),4_place,place,build/$(1)/3_scan_swap.odb)
$(call stage,$(1),5_clone,clone,build/$(1)/4_place.odb)
$(call stage,$(1),6_scan_stitch,scan_stitch,build/$(1)/5_clone.odb)
$(call stage,$(1),7_placed,detail_place,build/$(1)/6_scan_stitch.odb)
endef

# The 1.2 GHz grade takes every signal pin from the table of layout E1.
PINS_zaniah_1200 = flow/pins_e1.tsv

$(foreach config,zaniah zaniah_1200,$(eval $(call placement_rules,$(config))))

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

# The bench on the RTL, with its mutants and coverage, in a folder of
# its own
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j $(BENCH_JOBS)

# The bench runs alone, without mutants and coverage
bench-runs:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench -j $(BENCH_JOBS)

# ------------------------------------------------------------------
# Landing check
# ------------------------------------------------------------------
# The layouts and the benches run as two branches side by side, the
# layouts at THREADS and the benches on the cores that are left. The
# benches branch runs the main bench and E4's bench, each with its
# mutants and coverage, with the synthesis and equivalence of the
# copies of release 1.8; the bench runs of the grade's and E2's patched
# copies, which carry every change of the main bench, follow the
# layouts on their cores.
CI_BENCH_JOBS ?= $(shell cores=$$(nproc); jobs=$$((cores - $(THREADS) - 1)); echo $$((jobs > 2 ? jobs : 2)))

.PHONY: ci ci-layouts ci-benches

# The patched copies are made first, since both branches read them.
ci:
	$(MAKE) --no-print-directory $(ECO_SRC)/design.json $(METAL_SRC)/design.json $(CMETAL_SRC)/design.json pilot-src
	$(MAKE) --no-print-directory --output-sync=recurse -j2 ci-layouts ci-benches

ci-layouts:
	$(MAKE) --no-print-directory place equivalence early check-floorplan check-floorplan-selftest eco-model-check \
	  grade-ci pin-shapes-selftest metal-model-check compact-metal-model-check compact-ci
	$(MAKE) --no-print-directory pilot-bench-runs BENCH_JOBS=$(THREADS)

ci-benches:
	$(MAKE) --no-print-directory model-check bench pilot-ci BENCH_JOBS=$(CI_BENCH_JOBS)

# ------------------------------------------------------------------
# Clock tree, routing and hand-off
# ------------------------------------------------------------------
include flow/backend.mk

# ------------------------------------------------------------------
# Functional ECO of release 1.2
# ------------------------------------------------------------------
include eco/eco.mk

# ------------------------------------------------------------------
# Spare-cell base and metal-only fix of release 1.4
# ------------------------------------------------------------------
include metal/spare.mk
include metal/metal.mk

# ------------------------------------------------------------------
# The 1.2 GHz grade
# ------------------------------------------------------------------
include flow/grade.mk
include scripts/grade_compare.mk

# ------------------------------------------------------------------
# The compact derivative
# ------------------------------------------------------------------
include flow/compact.mk
include scripts/compact_checks.mk

# ------------------------------------------------------------------
# Metal-only fix F2 of the compact derivative
# ------------------------------------------------------------------
include compact_metal/compact_metal.mk

# ------------------------------------------------------------------
# Pilot set taken at the first beat, on every layout in use
# ------------------------------------------------------------------
include pilot_set/pilot_set.mk

# ------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------
include scripts/checks.mk

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
.PHONY: feed-points signoff

# The feed points follow the routed outline of R13 and are committed;
# the other layouts share its outline and grid.
feed-points: build/zaniah/final.odb
	DB=build/zaniah/final.odb POWER_TOML=signoff/zaniah.power.toml $(call LAYOUT_IN,build/zaniah,) scripts/feed_points.tcl

# Release 1.1 first, then the ECO of release 1.2 on its layout, the
# 1.2 GHz grade, the spare-cell base on layout E1, the metal-only fix
# on the base, the compact derivative, whose frozen check starts from
# the fix, the derivative's metal fix F2, and release 1.8's E2, E3 and
# E4 on F1, D4 and F2. RELEASE=--release judges the base and the fix
# by the release bars, RELEASE_COMPACT=--release the derivative,
# RELEASE_CMETAL=--release F2, RELEASE_GRADE=--release the grade and
# RELEASE_PILOT=--release E2, E3 and E4. RELEASE_MAIN=--release judges release 1.1's layout R13 with the
# main bench by the release bars.
RELEASE ?=
RELEASE_MAIN ?=

signoff: views feed-points
	$(SIGNOFF) $(RELEASE_MAIN)
	$(MAKE) checks checks-selftest
	$(MAKE) eco-signoff
	$(MAKE) grade-signoff pin-shapes-selftest
	$(MAKE) spare-signoff
	$(MAKE) metal-signoff metal-equivalence
	$(MAKE) compact-signoff
	$(MAKE) compact-metal-signoff
	$(MAKE) pilot-signoff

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
