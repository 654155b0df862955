# ------------------------------------------------------------------
# eco.mk
# Functional ECO of release 1.2 on the routed layout
# ------------------------------------------------------------------

ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch
ECO_SIGNOFF  = signoff run signoff/zaniah_eco.toml -D build=$(ECO_BUILD) -D src=$(ECO_SRC)

.PHONY: eco-src

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------
# The release's RTL, model, cases and bench are copied under the build
# folder and patched there, so the committed files stay those of
# release 1.1. The copy is made again when any input's content moves.
ECO_COPIED    = $(RELEASE_RTL) $(sort $(wildcard tb/* model/*.py tests/cases/*)) design.json
ECO_SRC_HASH  = $(ECO_SRC).hash

$(ECO_SRC_HASH): FORCE
	@mkdir -p $(@D)
	@cat $(ECO_COPIED) $(ECO_PATCHES) eco/design.json eco/eco.mk | sha256sum > $@.new
	@echo "$(ECO_PATCHES)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_SRC_HASH)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed 's|@SRC@|$(ECO_SRC)|g' eco/design.json > $@

eco-src: $(ECO_SRC)/design.json

# ------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------
# The unchanged synthesis script and settings; the netlist is the
# reference of the ECO's equivalence check.
.PHONY: eco-synth

eco-synth: $(ECO_BUILD)/synth/zaniah.v

# ------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------
# The start is the routed layout of release 1.1 in $(BUILD). Only the
# ECO's own folder is written.
ECO_STAMP = $(ECO_BUILD)/stamps/eco.hash
ECO_LOGS  = $(ECO_BUILD)/logs

.PHONY: eco eco-views eco-checks eco-signoff

$(ECO_STAMP): FORCE build/zaniah/stamps/final.hash
	@mkdir -p $(@D)
	@cat flow/functional_eco.tcl $(call common,zaniah) constraints/func.sdc build/zaniah/stamps/final.hash | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final.odb: $(ECO_STAMP) build/zaniah/final.odb
	@mkdir -p $(ECO_LOGS)
	ECO_DIR=$(ECO_BUILD) $(call LAYOUT_IN,build/zaniah,) flow/functional_eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/eco.log; rm -f $@; exit 1)
	@if $(LAYOUT_WARNINGS) $(ECO_LOGS)/eco.log; then echo "eco: constraints or objects not found"; rm -f $@; exit 1; fi

eco: eco-synth $(ECO_BUILD)/final.gds
	@cat $(ECO_BUILD)/reports/eco_droute_wns.rpt

# ------------------------------------------------------------------
# Views, checks and sign-off of the ECO
# ------------------------------------------------------------------
ECO_MAKE   = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD)
ECO_CHAINS = $(ECO_BUILD)/checks/scan/chains.svh

.PHONY: eco-chains eco-chains-selftest

eco-views: eco
	$(ECO_MAKE) views

# The start's chain table comes from its own scan-shift check.
eco-chains:
	@test -f build/zaniah/checks/scan/chains.svh || $(MAKE) --no-print-directory BUILD=build/zaniah check-scan-shift
	@test -f $(ECO_CHAINS) || $(ECO_MAKE) check-scan-shift
	python3 scripts/compare_chains.py build/zaniah/checks/scan/chains.svh $(ECO_CHAINS)

# The second chain is made to lose its inversion, which must be refused.
eco-chains-selftest: eco-chains
	sed -E "/CHAIN_INVERT/s/'\{([01]), ([01])/'{\1, X\2/; /CHAIN_INVERT/s/X0/1/; /CHAIN_INVERT/s/X1/0/" \
	  $(ECO_CHAINS) > $(ECO_BUILD)/checks/flipped_chains.svh
	$(call expect_failure,eco-chains-selftest,python3 scripts/compare_chains.py build/zaniah/checks/scan/chains.svh $(ECO_BUILD)/checks/flipped_chains.svh,chain 1 does not invert)

# Slack of the paths through each added cell, on the sign-off's
# parasitics of the ECO layout
ECO_SPEF_DIR ?= build/signoff/zaniah_eco/parasitics

.PHONY: eco-paths

eco-paths:
	@mkdir -p $(ECO_BUILD)/checks
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(ECO_BUILD)/checks/eco_paths_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner DB=$(ECO_BUILD)/final.odb SPEF=$(ECO_SPEF_DIR)/$$corner.spef \
	      CELLS=$(ECO_BUILD)/reports/eco_cells.tsv $(LAYOUT) scripts/eco_paths.tcl > $$log 2>&1 \
	      || { tail -5 $$log; exit 1; }; \
	    grep -E '^(PASS|FAIL)' $$log; \
	  done; \
	done

eco-checks: eco
	$(ECO_MAKE) checks POWER_TABLE=build/signoff/zaniah_eco/power/instances.tsv
	$(MAKE) --no-print-directory eco-chains eco-chains-selftest eco-paths

eco-signoff: eco-views
	$(ECO_SIGNOFF)
	$(MAKE) --no-print-directory eco-checks

# ------------------------------------------------------------------
# Model and bench of the patched copy
# ------------------------------------------------------------------
.PHONY: eco-model-check eco-bench eco-bench-runs

eco-model-check: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && python3 model/test_model.py && python3 model/gen_cases.py --check

eco-bench: $(ECO_SRC)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/eco_bench -j $(THREADS)

# Release 1.2's patches are frozen, so the landing check runs the copy's
# bench alone; its whole sign-off keeps the mutants and coverage.
eco-bench-runs: $(ECO_SRC)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco_bench -j $(BENCH_JOBS)

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
.PHONY: eco-picture

eco-picture: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/pictures
	DB=$(ECO_BUILD)/final.odb UNIT_MAP=$(ECO_BUILD)/pictures/units.tsv $(LAYOUT) scripts/unit_map.tcl
	klayout -zz -rd units=$(ECO_BUILD)/pictures/units.tsv -rd cells=$(ECO_BUILD)/reports/eco_cells.tsv \
	  -rd png=$(ECO_BUILD)/pictures/eco.png -r scripts/eco_picture.py
