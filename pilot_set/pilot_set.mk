# ------------------------------------------------------------------
# pilot_set.mk
# Pilot set taken at the first beat on every layout in use
# ------------------------------------------------------------------

PILOT_PATCHES  ?= pilot_set/rtl.patch pilot_set/bench.patch
CPILOT_PATCHES ?= $(PILOT_PATCHES) pilot_set/compact_metal_bench.patch

# ------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------
# Each layout's own patches first, then this folder's, on a copy under
# the layout's build folder.
# $(call pilot_copy,FOLDER,PATCHES,DESIGN)
define pilot_copy
$(1).hash: FORCE
	@mkdir -p $$(@D)
	@cat $(ECO_COPIED) $(2) $(3) pilot_set/pilot_set.mk | sha256sum > $$@.new
	@echo "$(2)" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/design.json: $(1).hash
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r rtl tb model tests $(1)/
	@for patch in $(2); do \
	  echo "pilot-src: $$$$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(1) < $$$$patch || exit 1; \
	done
	sed 's|@SRC@|$(1)|g' $(3) > $$@
endef

PILOT_BUILD   = build/zaniah_pilot
PILOT_SRC     = $(PILOT_BUILD)/src
CPILOT_BUILD  = build/zaniah_compact_metal_pilot
CPILOT_SRC    = $(CPILOT_BUILD)/src
DPILOT_BUILD  = build/zaniah_compact_pilot

$(eval $(call pilot_copy,$(GRADE_SRC),$(ECO_PATCHES) $(PILOT_PATCHES),eco/design.json))
$(eval $(call pilot_copy,$(PILOT_SRC),$(ECO_PATCHES) $(METAL_PATCHES) $(PILOT_PATCHES),metal/design.json))
$(eval $(call pilot_copy,$(CPILOT_SRC),$(ECO_PATCHES) $(METAL_PATCHES) $(CMETAL_PATCHES) $(CPILOT_PATCHES),compact_metal/design.json))

.PHONY: pilot-src

pilot-src: $(GRADE_SRC)/design.json $(PILOT_SRC)/design.json $(CPILOT_SRC)/design.json

# ------------------------------------------------------------------
# Synthesis of the patched copies
# ------------------------------------------------------------------
# The unchanged script and settings of each layout's release; the
# netlists are the references of the equivalence checks. E2 and E3
# share F1's patched copy.
RTL_zaniah_pilot      = $(addprefix $(PILOT_SRC)/,$(RELEASE_RTL))
SDC_zaniah_pilot      = constraints/func.sdc
SYNTH_zaniah_pilot    = $(SYNTH_zaniah_eco)
SETTINGS_zaniah_pilot =
SOURCES_zaniah_pilot  = $(PILOT_SRC)/design.json

RTL_zaniah_compact_metal_pilot      = $(addprefix $(CPILOT_SRC)/,$(RELEASE_RTL))
SDC_zaniah_compact_metal_pilot      = constraints/func.sdc
SYNTH_zaniah_compact_metal_pilot    = $(SYNTH_zaniah_eco)
SETTINGS_zaniah_compact_metal_pilot = $(SETTINGS_zaniah_compact)
SOURCED_zaniah_compact_metal_pilot  = $(SOURCED_zaniah_compact)
SOURCES_zaniah_compact_metal_pilot  = $(CPILOT_SRC)/design.json

RTL_zaniah_compact_pilot      = $(RTL_zaniah_pilot)
SDC_zaniah_compact_pilot      = constraints/func.sdc
SETTINGS_zaniah_compact_pilot = $(SETTINGS_zaniah_compact)
SOURCED_zaniah_compact_pilot  = $(SOURCED_zaniah_compact)

$(eval $(call synthesis_rules,zaniah_pilot))
$(eval $(call synthesis_rules,zaniah_compact_metal_pilot))
$(eval $(call stamp,zaniah_compact_pilot,synth,$(PILOT_BUILD)/stamps/synth.hash))

$(DPILOT_BUILD)/synth/zaniah.v: $(DPILOT_BUILD)/stamps/synth.hash $(PILOT_BUILD)/synth/zaniah.v
	rm -rf $(DPILOT_BUILD)/synth
	cp -r $(PILOT_BUILD)/synth $(DPILOT_BUILD)/synth

.PHONY: pilot-synth pilot-equivalence

pilot-synth: $(PILOT_BUILD)/synth/zaniah.v $(DPILOT_BUILD)/synth/zaniah.v $(CPILOT_BUILD)/synth/zaniah.v

pilot-equivalence: pilot-synth
	$(EQUIVALENCE) synth $(PILOT_BUILD)/synth/zaniah.v $(PILOT_BUILD) $(RTL_zaniah_pilot)
	$(EQUIVALENCE) synth $(CPILOT_BUILD)/synth/zaniah.v $(CPILOT_BUILD) $(RTL_zaniah_compact_metal_pilot)

# ------------------------------------------------------------------
# ECO on the routed layouts
# ------------------------------------------------------------------
# E2 on F1, E3 on D4 and E4 on F2 take new LVT cells on free sites, and
# no other cell moves. The spares near the pilot generator are too few
# and too weak for the port budget: the metal-only trial on F1 missed
# setup by 1.1 ps at the sign-off, and those on D4 and F2 by more.
# $(call pilot_eco,CONFIG,START_FOLDER,NEW_CELLS)
define pilot_eco
$(call stamp,$(1),final,flow/pilot_eco.tcl $(call common,$(1)) constraints/func.sdc $(2)/stamps/final.hash,$(3))

build/$(1)/final.odb: build/$(1)/stamps/final.hash $(2)/final.odb
	@mkdir -p build/$(1)/logs
	PILOT_START=$(2) PILOT_CELLS=$(3) $(call LAYOUT_IN,build/$(1),$(SETTINGS_$(1))) flow/pilot_eco.tcl \
	  > build/$(1)/logs/pilot.log 2>&1 || (tail -20 build/$(1)/logs/pilot.log; rm -f $$@; exit 1)
	@if $(LAYOUT_WARNINGS) build/$(1)/logs/pilot.log; then echo "pilot: constraints or objects not found"; rm -f $$@; exit 1; fi

$(call view_rules,$(1))
endef

$(eval $(call pilot_eco,zaniah_pilot,$(METAL_BUILD),L))
$(eval $(call pilot_eco,zaniah_compact_pilot,$(COMPACT_BUILD),L))
$(eval $(call pilot_eco,zaniah_compact_metal_pilot,$(CMETAL_BUILD),L))

PILOT_LAYOUTS = zaniah_pilot zaniah_compact_pilot zaniah_compact_metal_pilot

.PHONY: pilot pilot-views

pilot: pilot-synth $(foreach config,$(PILOT_LAYOUTS),build/$(config)/final.gds)
	@for config in $(PILOT_LAYOUTS); do echo "$$config"; cat build/$$config/reports/pilot_droute_wns.rpt; done

pilot-views: pilot
	@for config in $(PILOT_LAYOUTS); do $(MAKE) --no-print-directory BUILD=build/$$config views || exit 1; done

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# The project's checks with each layout's sign-off power table, its
# chains against those of the layout mended, the paths through every
# new cell in both modes at SS and FF on the sign-off's parasitics, the
# spares of E2 counted as used or left, and the floorplan and the
# standard-cell leakage at TT of E3 and E4. The self-test cuts the clk
# period to 300 ps, which must fail setup.
# $(call pilot_checks,CONFIG,START_FOLDER)
define pilot_checks
.PHONY: $(1)-chains $(1)-paths $(1)-paths-selftest $(1)-checks

$(1)-chains:
	@test -f $(2)/checks/scan/chains.svh || $(MAKE) --no-print-directory BUILD=$(2) check-scan-shift
	python3 scripts/compare_chains.py $(2)/checks/scan/chains.svh build/$(1)/checks/scan/chains.svh

$(1)-paths:
	@mkdir -p build/$(1)/checks
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    log=build/$(1)/checks/pilot_paths_$$$${mode}_$$$$corner.log; \
	    MODE=$$$$mode CORNER=$$$$corner DB=build/$(1)/final.odb SPEF=build/signoff/$(1)/parasitics/$$$$corner.spef \
	      CELLS=build/$(1)/reports/pilot_cells.tsv $(call LAYOUT_IN,build/$(1),$(SETTINGS_$(1))) scripts/eco_paths.tcl > $$$$log 2>&1 \
	      || { grep -E '^FAIL' $$$$log || tail -5 $$$$log; exit 1; }; \
	    grep -E '^(PASS|FAIL)' $$$$log; \
	  done; \
	done

$(1)-paths-selftest: CHECKS = build/$(1)/checks
$(1)-paths-selftest:
	@mkdir -p build/$(1)/checks
	sed -E 's/-period 888\.889 -waveform \{0 444\.444\}/-period 300 -waveform {0 150}/' constraints/func.sdc > build/$(1)/checks/short_period.sdc
	@grep -q -- '-period 300 ' build/$(1)/checks/short_period.sdc || { echo "FAIL $(1)-paths-selftest: period not cut"; exit 1; }
	$$(call expect_failure,$(1)-paths-selftest,MODE=func CORNER=SS SDC=build/$(1)/checks/short_period.sdc DB=build/$(1)/final.odb \
	  SPEF=build/signoff/$(1)/parasitics/SS.spef CELLS=build/$(1)/reports/pilot_cells.tsv \
	  $(call LAYOUT_IN,build/$(1),$(SETTINGS_$(1))) scripts/eco_paths.tcl,slack below 0)
endef

$(foreach config,$(PILOT_LAYOUTS),$(eval $(call pilot_checks,$(config),$(if $(filter zaniah_pilot,$(config)),$(METAL_BUILD),$(if $(filter zaniah_compact_pilot,$(config)),$(COMPACT_BUILD),$(CMETAL_BUILD))))))

.PHONY: pilot-leakage pilot-checks pilot-signoff

# Standard-cell leakage at TT of E3 and E4 against release 1.1's bound
pilot-leakage:
	@for config in zaniah_compact_pilot zaniah_compact_metal_pilot; do \
	  $(MAKE) --no-print-directory BUILD=build/$$config power-breakdown CORNERS_POWER=TT \
	    SPEF_DIR=build/signoff/$$config/parasitics POWER_ACTIVITY=build/signoff/$$config/activity/activity.tcl || exit 1; \
	  $(MAKE) --no-print-directory compact-leakage-bound COMPACT_BREAKDOWN=build/$$config/checks/power_breakdown_TT.rpt || exit 1; \
	done

zaniah_pilot-checks: pilot
	$(MAKE) --no-print-directory BUILD=$(PILOT_BUILD) checks POWER_TABLE=build/signoff/zaniah_pilot/power/instances.tsv
	$(MAKE) --no-print-directory BUILD=$(PILOT_BUILD) check-spares check-spares-fix-selftest check-spare-scan-selftest SPARE_MODE=fix
	$(MAKE) --no-print-directory zaniah_pilot-chains zaniah_pilot-paths zaniah_pilot-paths-selftest

zaniah_compact_pilot-checks zaniah_compact_metal_pilot-checks: %-checks: pilot
	$(MAKE) --no-print-directory BUILD=build/$* checks POWER_TABLE=build/signoff/$*/power/instances.tsv \
	  SYNTH_NETLIST=build/$*/synth/zaniah.v
	GRADE_SETTINGS=$(SETTINGS_zaniah_compact) python3 scripts/check_floorplan.py \
	  --floorplan $(COMPACT_BUILD)/1_floorplan.def build/$*/final.def
	$(MAKE) --no-print-directory $*-chains $*-paths $*-paths-selftest

pilot-checks: zaniah_pilot-checks zaniah_compact_pilot-checks zaniah_compact_metal_pilot-checks pilot-leakage

# Each layout is judged against the one that it mends, which must be
# built first.
RELEASE_PILOT ?=

pilot-signoff: pilot-views $(METAL_BUILD)/final.def $(COMPACT_BUILD)/final.def $(CMETAL_BUILD)/final.def
	signoff run signoff/zaniah_pilot.toml $(RELEASE_PILOT)
	signoff run signoff/zaniah_compact_pilot.toml $(RELEASE_PILOT)
	signoff run signoff/zaniah_compact_metal_pilot.toml $(RELEASE_PILOT)
	$(MAKE) --no-print-directory pilot-checks

# ------------------------------------------------------------------
# Model and bench of the patched copies
# ------------------------------------------------------------------
.PHONY: pilot-model-check pilot-bench-runs

pilot-model-check: pilot-src
	@for src in $(GRADE_SRC) $(PILOT_SRC) $(CPILOT_SRC); do \
	  (cd $$src && python3 model/test_model.py && python3 model/gen_cases.py --check) || exit 1; \
	done

# The bench runs of the grade's copy at the grade's clocks and of E2's
# copy, and E4's bench with mutants and coverage, for the landing check
.PHONY: pilot-bench-runs pilot-bench pilot-ci

pilot-bench-runs: pilot-src $(GRADE_BUILD)/design.json
	$(GRADE_SIGNOFF) --only lock,design,bench --out build/signoff/grade_bench -j $(BENCH_JOBS)
	signoff run signoff/zaniah_pilot.toml --only lock,design,bench --out build/signoff/pilot_bench -j $(BENCH_JOBS)

pilot-bench: pilot-src
	signoff run signoff/zaniah_compact_metal_pilot.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/compact_metal_pilot_bench -j $(BENCH_JOBS)

pilot-ci: pilot-model-check pilot-bench pilot-equivalence
