# ------------------------------------------------------------------
# compact_metal.mk
# Metal-only fix F2 of the compact derivative
# ------------------------------------------------------------------

CMETAL_BUILD   = build/zaniah_compact_metal
CMETAL_SRC     = $(CMETAL_BUILD)/src
CMETAL_PATCHES ?= compact_metal/rtl.patch compact_metal/model.patch compact_metal/cases.patch compact_metal/bench.patch

.PHONY: compact-metal-src

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------
# Release 1.2's patches, then F1's, then F2's, on a copy under F2's
# build folder.
CMETAL_SRC_HASH = $(CMETAL_SRC).hash

$(CMETAL_SRC_HASH): FORCE
	@mkdir -p $(@D)
	@cat $(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) $(CMETAL_PATCHES) compact_metal/design.json compact_metal/compact_metal.mk | sha256sum > $@.new
	@echo "$(ECO_PATCHES) $(METAL_PATCHES) $(CMETAL_PATCHES)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CMETAL_SRC)/design.json: $(CMETAL_SRC_HASH)
	@rm -rf $(CMETAL_SRC)
	@mkdir -p $(CMETAL_SRC)
	cp -r rtl tb model tests $(CMETAL_SRC)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(CMETAL_PATCHES); do \
	  echo "compact-metal-src: $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(CMETAL_SRC) < $$patch || exit 1; \
	done
	sed 's|@SRC@|$(CMETAL_SRC)|g' compact_metal/design.json > $@

compact-metal-src: $(CMETAL_SRC)/design.json

# ------------------------------------------------------------------
# Synthesis of F2's patched copy
# ------------------------------------------------------------------
# The unchanged synthesis script and settings; the netlist is the
# reference of F2's equivalence check.
RTL_zaniah_compact_metal      = $(addprefix $(CMETAL_SRC)/,$(RELEASE_RTL))
SDC_zaniah_compact_metal      = constraints/func.sdc
SYNTH_zaniah_compact_metal    = $(SYNTH_zaniah_eco)
SETTINGS_zaniah_compact_metal = $(SETTINGS_zaniah_compact)
SOURCED_zaniah_compact_metal  = $(SOURCED_zaniah_compact)
SOURCES_zaniah_compact_metal  = $(CMETAL_SRC)/design.json

$(eval $(call synthesis_rules,zaniah_compact_metal))

.PHONY: compact-metal-synth compact-metal-equivalence

compact-metal-synth: $(CMETAL_BUILD)/synth/zaniah.v

compact-metal-equivalence: $(CMETAL_BUILD)/synth/zaniah.v
	$(EQUIVALENCE) synth $(CMETAL_BUILD)/synth/zaniah.v $(CMETAL_BUILD) $(RTL_zaniah_compact_metal)

# ------------------------------------------------------------------
# Metal-only ECO on D4
# ------------------------------------------------------------------
# The start is D4's final database, which stays in its own folder.
# Cells, places and fill are kept; only connections and wires change.
CMETAL_SIGNOFF = signoff run signoff/zaniah_compact_metal.toml
CMETAL_MAKE    = $(MAKE) --no-print-directory BUILD=$(CMETAL_BUILD)
RELEASE_CMETAL ?=

.PHONY: compact-metal compact-metal-views compact-metal-checks compact-metal-signoff

$(eval $(call stamp,zaniah_compact_metal,final,flow/compact_metal_eco.tcl $(call common,zaniah_compact_metal) constraints/func.sdc $(COMPACT_BUILD)/stamps/final.hash))

$(CMETAL_BUILD)/final.odb: $(CMETAL_BUILD)/stamps/final.hash $(COMPACT_BUILD)/final.odb
	@mkdir -p $(CMETAL_BUILD)/logs
	CMETAL_START=$(COMPACT_BUILD) $(call LAYOUT_IN,$(CMETAL_BUILD),$(SETTINGS_zaniah_compact_metal)) flow/compact_metal_eco.tcl \
	  > $(CMETAL_BUILD)/logs/compact_metal.log 2>&1 || (tail -20 $(CMETAL_BUILD)/logs/compact_metal.log; rm -f $@; exit 1)
	@if $(LAYOUT_WARNINGS) $(CMETAL_BUILD)/logs/compact_metal.log; then echo "compact-metal: constraints or objects not found"; rm -f $@; exit 1; fi

$(eval $(call view_rules,zaniah_compact_metal))

compact-metal: compact-metal-synth $(CMETAL_BUILD)/final.gds
	@cat $(CMETAL_BUILD)/reports/cmetal_droute_wns.rpt

compact-metal-views: compact-metal
	$(CMETAL_MAKE) views

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# The project's checks with the sign-off's power table, the spares
# counted as used or left, the floorplan check, D4's chains against
# F2's, the paths through every used spare and the standard-cell
# leakage at TT.
CMETAL_POWER_TABLE = build/signoff/zaniah_compact_metal/power/instances.tsv
CMETAL_BREAKDOWN   = $(CMETAL_BUILD)/checks/power_breakdown_TT.rpt
CMETAL_SPEF_DIR   ?= build/signoff/zaniah_compact_metal/parasitics

.PHONY: compact-metal-check-spares compact-metal-check-floorplan compact-metal-chains compact-metal-paths \
        compact-metal-paths-selftest compact-metal-leakage compact-metal-model-check compact-metal-bench \
        compact-metal-picture compact-metal-ci

compact-metal-check-spares: $(NETLIST)
	@mkdir -p $(CMETAL_BUILD)/checks
	python3 scripts/check_spares.py --budget-share $(COMPACT_SPARE_SHARE) fix $(NETLIST) $(SOURCED_zaniah_compact) \
	  $(CMETAL_BUILD)/checks/spares.tsv $(COMPACT_LEFS)

compact-metal-check-floorplan: $(CMETAL_BUILD)/final.def
	GRADE_SETTINGS=$(SETTINGS_zaniah_compact) python3 scripts/check_floorplan.py \
	  --floorplan $(COMPACT_BUILD)/1_floorplan.def $(CMETAL_BUILD)/final.def

compact-metal-chains:
	@test -f $(COMPACT_BUILD)/checks/scan/chains.svh || $(COMPACT_MAKE) check-scan-shift
	python3 scripts/compare_chains.py $(COMPACT_BUILD)/checks/scan/chains.svh $(CMETAL_BUILD)/checks/scan/chains.svh

compact-metal-paths:
	@mkdir -p $(CMETAL_BUILD)/checks
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(CMETAL_BUILD)/checks/cmetal_paths_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner DB=$(CMETAL_BUILD)/final.odb SPEF=$(CMETAL_SPEF_DIR)/$$corner.spef \
	      CELLS=$(CMETAL_BUILD)/reports/cmetal_cells.tsv $(call LAYOUT_IN,$(CMETAL_BUILD),$(SETTINGS_zaniah_compact_metal)) \
	      scripts/eco_paths.tcl > $$log 2>&1 || { grep -E '^FAIL' $$log || tail -5 $$log; exit 1; }; \
	    grep -E '^(PASS|FAIL|FIGURE)' $$log; \
	  done; \
	done

compact-metal-paths-selftest: CHECKS = $(CMETAL_BUILD)/checks
compact-metal-paths-selftest:
	@mkdir -p $(CMETAL_BUILD)/checks
	sed -E 's/-period 888\.889 -waveform \{0 444\.444\}/-period 300 -waveform {0 150}/' constraints/func.sdc > $(CMETAL_BUILD)/checks/short_period.sdc
	@grep -q -- '-period 300 ' $(CMETAL_BUILD)/checks/short_period.sdc || { echo "FAIL compact-metal-paths-selftest: period not cut"; exit 1; }
	$(call expect_failure,compact-metal-paths-selftest,MODE=func CORNER=SS SDC=$(CMETAL_BUILD)/checks/short_period.sdc \
	  DB=$(CMETAL_BUILD)/final.odb SPEF=$(CMETAL_SPEF_DIR)/SS.spef CELLS=$(CMETAL_BUILD)/reports/cmetal_cells.tsv \
	  $(call LAYOUT_IN,$(CMETAL_BUILD),$(SETTINGS_zaniah_compact_metal)) scripts/eco_paths.tcl,slack below 0)

compact-metal-leakage:
	$(CMETAL_MAKE) power-breakdown CORNERS_POWER=TT SPEF_DIR=build/signoff/zaniah_compact_metal/parasitics \
	  POWER_ACTIVITY=build/signoff/zaniah_compact_metal/activity/activity.tcl
	$(call leakage_bound,$(CMETAL_BREAKDOWN))

compact-metal-checks: compact-metal
	$(CMETAL_MAKE) checks POWER_TABLE=$(CMETAL_POWER_TABLE) SYNTH_NETLIST=$(CMETAL_BUILD)/synth/zaniah.v
	$(CMETAL_MAKE) compact-metal-check-spares check-spares-fix-selftest check-spare-scan-selftest
	$(MAKE) --no-print-directory compact-metal-check-floorplan compact-metal-chains
	$(MAKE) --no-print-directory compact-metal-paths compact-metal-paths-selftest
	$(MAKE) --no-print-directory compact-metal-leakage

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# The frozen check compares F2 with D4, which must be built first.
compact-metal-signoff: compact-metal-views $(COMPACT_BUILD)/final.def
	$(CMETAL_SIGNOFF) $(RELEASE_CMETAL)
	$(MAKE) --no-print-directory compact-metal-checks

# Model and bench of F2's patched copy, with mutants and coverage
compact-metal-model-check: $(CMETAL_SRC)/design.json
	cd $(CMETAL_SRC) && python3 model/test_model.py && python3 model/gen_cases.py --check

compact-metal-bench: $(CMETAL_SRC)/design.json
	$(CMETAL_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/compact_metal_bench -j $(BENCH_JOBS)

# Landing check: F2's patches, model, bench with mutants and coverage,
# synthesis and equivalence
compact-metal-ci: compact-metal-model-check compact-metal-bench compact-metal-equivalence

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
# The used spares among their neighbours, with a close-up of each
# place, and the new wires over the whole die. The copies in runs/
# are committed.
CMETAL_CLOSE_UP = 78,0,140,36
CMETAL_INSETS   = 109.4,10.8,115.4,14.6:sequencer, group g01;83.4,5.6,86.8,8.4:register file, group g49;130,30.8,133.2,33.6:egress, group g12
CMETAL_ENDS     = _053780_=pilot generator;spare_g01_sdf1=sequencer FO;u_egress.header_q[25]$$_DFFE_PP_=egress header bit 25;u_regs.read_data_q[0]$$_DFFE_PP_=register file ID

compact-metal-picture: $(CMETAL_BUILD)/final.odb
	@mkdir -p $(CMETAL_BUILD)/pictures
	DB=$(CMETAL_BUILD)/final.odb UNIT_MAP=$(CMETAL_BUILD)/pictures/units.tsv $(call LAYOUT_IN,$(CMETAL_BUILD),$(SETTINGS_zaniah_compact_metal)) scripts/unit_map.tcl
	klayout -zz -rd units=$(CMETAL_BUILD)/pictures/units.tsv -rd cells=$(CMETAL_BUILD)/reports/cmetal_cells.tsv \
	  -rd mapping=$(CMETAL_BUILD)/reports/cmetal_mapping.tsv -rd spares=spare_ -rd box=$(CMETAL_CLOSE_UP) \
	  -rd 'insets=$(CMETAL_INSETS)' -rd width=1200 -rd png=$(CMETAL_BUILD)/pictures/cmetal_close_up.png -r scripts/eco_picture.py
	klayout -zz -rd units=$(CMETAL_BUILD)/pictures/units.tsv -rd def_file=$(CMETAL_BUILD)/final.def \
	  -rd nets=$(CMETAL_BUILD)/reports/cmetal_nets.txt -rd mapping=$(CMETAL_BUILD)/reports/cmetal_mapping.tsv \
	  -rd 'ends=$(CMETAL_ENDS)' -rd width=1200 -rd png=$(CMETAL_BUILD)/pictures/cmetal_wires.png -r scripts/wire_picture.py
	cp $(CMETAL_BUILD)/pictures/cmetal_close_up.png runs/images/f2_close_up.png
	cp $(CMETAL_BUILD)/pictures/cmetal_wires.png runs/images/f2_wires.png
