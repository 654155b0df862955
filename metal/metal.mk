# ------------------------------------------------------------------
# metal.mk
# Metal-only fix of release 1.4
# ------------------------------------------------------------------

METAL_BUILD   = build/zaniah_metal
METAL_SRC     = $(METAL_BUILD)/src
METAL_PATCHES ?= metal/rtl.patch metal/model.patch metal/cases.patch metal/bench.patch

.PHONY: metal-src

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------
# Release 1.2's patches first, then the fix's, on a copy under the
# fix's build folder.
METAL_SRC_HASH = $(METAL_SRC).hash

$(METAL_SRC_HASH): FORCE
	@mkdir -p $(@D)
	@cat $(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) metal/design.json metal/metal.mk | sha256sum > $@.new
	@echo "$(ECO_PATCHES) $(METAL_PATCHES)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SRC)/design.json: $(METAL_SRC_HASH)
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r rtl tb model tests $(METAL_SRC)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "metal-src: $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	sed 's|@SRC@|$(METAL_SRC)|g' metal/design.json > $@

metal-src: $(METAL_SRC)/design.json

# ------------------------------------------------------------------
# Synthesis of the fix's patched copy
# ------------------------------------------------------------------
# The unchanged synthesis script and settings; the netlist is the
# reference of the fix's equivalence check.
RTL_zaniah_metal      = $(addprefix $(METAL_SRC)/,$(RELEASE_RTL))
SDC_zaniah_metal      = constraints/func.sdc
SYNTH_zaniah_metal    = $(SYNTH_zaniah_eco)
SETTINGS_zaniah_metal =
SOURCES_zaniah_metal  = $(METAL_SRC)/design.json

$(eval $(call synthesis_rules,zaniah_metal))

.PHONY: metal-synth metal-equivalence

metal-synth: $(METAL_BUILD)/synth/zaniah.v

# The patched copy's netlist against its RTL, for the landing check
metal-equivalence: $(METAL_BUILD)/synth/zaniah.v
	$(EQUIVALENCE) synth $(METAL_BUILD)/synth/zaniah.v $(METAL_BUILD) $(RTL_zaniah_metal)

# ------------------------------------------------------------------
# Metal-only ECO on the base
# ------------------------------------------------------------------
# The start is the base's routed database, which stays in its own
# folder. Cells, places and fill are kept; only connections and wires
# change.
METAL_SIGNOFF = signoff run signoff/zaniah_metal.toml $(RELEASE)
METAL_MAKE    = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD)

.PHONY: metal metal-views metal-checks metal-signoff

$(eval $(call stamp,zaniah_metal,final,flow/metal_eco.tcl $(call common,zaniah_metal) constraints/func.sdc constraints/shift.sdc $(SPARE_BUILD)/stamps/final.hash))

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/stamps/final.hash $(SPARE_BUILD)/final.odb
	@mkdir -p $(METAL_BUILD)/logs
	METAL_START=$(SPARE_BUILD) $(call LAYOUT_IN,$(METAL_BUILD),) flow/metal_eco.tcl \
	  > $(METAL_BUILD)/logs/metal.log 2>&1 || (tail -20 $(METAL_BUILD)/logs/metal.log; rm -f $@; exit 1)
	@if $(LAYOUT_WARNINGS) $(METAL_BUILD)/logs/metal.log; then echo "metal: constraints or objects not found"; rm -f $@; exit 1; fi

$(eval $(call view_rules,zaniah_metal))

metal: metal-synth $(METAL_BUILD)/final.gds
	@cat $(METAL_BUILD)/reports/metal_droute_wns.rpt

metal-views: metal
	$(METAL_MAKE) views

# ------------------------------------------------------------------
# Checks and sign-off of the fix
# ------------------------------------------------------------------
# The fix's chains against the base's: same clocks and polarity, and
# no chain longer than the longest.
.PHONY: metal-chains metal-model-check metal-bench metal-bench-runs metal-picture

metal-chains:
	@test -f $(SPARE_BUILD)/checks/scan/chains.svh || $(SPARE_MAKE) check-scan-shift
	python3 scripts/compare_chains.py $(SPARE_BUILD)/checks/scan/chains.svh $(METAL_BUILD)/checks/scan/chains.svh

metal-checks: metal
	$(METAL_MAKE) checks POWER_TABLE=build/signoff/zaniah_metal/power/instances.tsv
	$(METAL_MAKE) check-spares check-spares-fix-selftest check-spare-scan-selftest SPARE_MODE=fix
	$(MAKE) --no-print-directory metal-chains metal-paths metal-paths-selftest

metal-signoff: metal-views
	$(METAL_SIGNOFF)
	$(MAKE) --no-print-directory metal-checks

# Model and bench of the fix's patched copy
metal-model-check: $(METAL_SRC)/design.json
	cd $(METAL_SRC) && python3 model/test_model.py && python3 model/gen_cases.py --check

metal-bench: $(METAL_SRC)/design.json
	signoff run signoff/zaniah_metal.toml --only lock,design,bench,mutants,coverage --out build/signoff/metal_bench -j $(BENCH_JOBS)

# The fix's patches are locked, so the landing check runs its bench
# without mutants and coverage, which the whole sign-off of F1 and of the
# compact derivative keeps.
metal-bench-runs: $(METAL_SRC)/design.json
	signoff run signoff/zaniah_metal.toml --only lock,design,bench --out build/signoff/metal_bench -j $(BENCH_JOBS)

# The register file with the used spares named
METAL_CLOSE_UP = 56,0,100,40

metal-picture: $(METAL_BUILD)/final.odb
	@mkdir -p $(METAL_BUILD)/pictures
	DB=$(METAL_BUILD)/final.odb UNIT_MAP=$(METAL_BUILD)/pictures/units.tsv $(LAYOUT) scripts/unit_map.tcl
	klayout -zz -rd units=$(METAL_BUILD)/pictures/units.tsv -rd cells=$(METAL_BUILD)/reports/metal_cells.tsv \
	  -rd box=$(METAL_CLOSE_UP) -rd width=1200 -rd png=$(METAL_BUILD)/pictures/metal_close_up.png -r scripts/eco_picture.py

# ------------------------------------------------------------------
# Base and fix together
# ------------------------------------------------------------------
.PHONY: spare-metal-signoff

spare-metal-signoff: spare-signoff metal-signoff

# ------------------------------------------------------------------
# Paths through the used spares
# ------------------------------------------------------------------
# Slack through each used spare in both modes at SS and FF, on the
# sign-off's parasitics of the fix. The self-test cuts the clk period
# to 300 ps, which must fail setup.
METAL_SPEF_DIR ?= build/signoff/zaniah_metal/parasitics

.PHONY: metal-paths metal-paths-selftest

metal-paths:
	@mkdir -p $(METAL_BUILD)/checks
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(METAL_BUILD)/checks/metal_paths_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner DB=$(METAL_BUILD)/final.odb SPEF=$(METAL_SPEF_DIR)/$$corner.spef \
	      CELLS=$(METAL_BUILD)/reports/metal_cells.tsv $(LAYOUT) scripts/eco_paths.tcl > $$log 2>&1 \
	      || { grep -E '^FAIL' $$log || tail -5 $$log; exit 1; }; \
	    grep -E '^(PASS|FAIL)' $$log; \
	  done; \
	done

metal-paths-selftest: CHECKS = $(METAL_BUILD)/checks
metal-paths-selftest:
	@mkdir -p $(METAL_BUILD)/checks
	sed -E 's/-period 888\.889 -waveform \{0 444\.444\}/-period 300 -waveform {0 150}/' constraints/func.sdc > $(METAL_BUILD)/checks/short_period.sdc
	@grep -q -- '-period 300 ' $(METAL_BUILD)/checks/short_period.sdc || { echo "FAIL metal-paths-selftest: period not cut"; exit 1; }
	$(call expect_failure,metal-paths-selftest,MODE=func CORNER=SS SDC=$(METAL_BUILD)/checks/short_period.sdc DB=$(METAL_BUILD)/final.odb \
	  SPEF=$(METAL_SPEF_DIR)/SS.spef CELLS=$(METAL_BUILD)/reports/metal_cells.tsv $(LAYOUT) scripts/eco_paths.tcl,slack below 0)
