# ------------------------------------------------------------------
# grade.mk
# Build and sign-off of the 1.2 GHz grade
# ------------------------------------------------------------------

GRADE_BUILD   = build/zaniah_1200
GRADE_MAKE    = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD)
GRADE_SIGNOFF = signoff run signoff/zaniah_1200.toml $(SIGNOFF_VARS_zaniah_1200)

.PHONY: grade grade-views grade-checks grade-signoff grade-ci pin-shapes pin-shapes-selftest

# ------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------
# The grade's patched copy at the grade's clocks. The sign-off adds
# the first clock's period to every bench run, the power workload's
# included.
$(GRADE_BUILD)/design.json: eco/design.json $(GRADE_SRC)/design.json
	@mkdir -p $(@D)
	sed -e 's|@SRC@|$(GRADE_SRC)|g' -e 's|"period_ns": 0.888889|"period_ns": 0.833333|; s|"target_ns": 0.888889|"target_ns": 0.833333|' \
	    -e 's|"period_ns": 1.777778|"period_ns": 1.666667|; s|"target_ns": 1.777778|"target_ns": 1.666667|' \
	    -e 's|"constraints/func.sdc"|"constraints/func_1200.sdc"|' $< > $@.new
	@test $$(grep -c '0\.833333\|1\.666667\|func_1200' $@.new) -eq 5 || (echo "grade: clocks or constraints not replaced in $@"; rm $@.new; exit 1)
	mv $@.new $@

# ------------------------------------------------------------------
# Pins of layout E1
# ------------------------------------------------------------------
# The table is committed; it is written again from E1's routed DEF.
pin-shapes: $(ECO_BUILD)/final.def
	python3 scripts/pin_shapes.py $< flow/pins_e1.tsv

# One pin of R13's placed layout, whose pins are those of its final
# layout, loses its placement, which the table must refuse.
pin-shapes-selftest: build/zaniah/7_placed.odb
	@mkdir -p $(CHECKS)
	awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && /USE SIGNAL/ { signal = 1 } \
	     pins && signal && !done && sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \) N ;/, ";") { done = 1 } { print }' \
	  build/zaniah/placed.def > $(CHECKS)/unplaced_pin.def
	$(call expect_failure,pin-shapes-selftest,python3 scripts/pin_shapes.py $(CHECKS)/unplaced_pin.def $(CHECKS)/unplaced_pin.tsv,has no placement)

# ------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------
# The finishing stage writes routed.odb. The ECO stage reads the
# sign-off's parasitics of it, mends the last setup and hold misses,
# with scan_en timed as in shift, and writes final.odb.
GRADE_ROUTED = build/signoff/zaniah_1200_routed

$(GRADE_BUILD)/routed.def $(GRADE_BUILD)/routed.v: $(GRADE_BUILD)/routed.odb ;

$(GRADE_ROUTED)/parasitics/SS.spef $(GRADE_ROUTED)/parasitics/FF.spef &: $(GRADE_BUILD)/routed.def \
                                                                          $(GRADE_BUILD)/routed.gds $(GRADE_BUILD)/design.json
	$(GRADE_SIGNOFF) -D layout=routed --only parasitics --out $(GRADE_ROUTED)

$(eval $(call stamp,zaniah_1200,final,flow/eco.tcl $(call common,zaniah_1200) $(SDC_zaniah_1200) build/zaniah_1200/stamps/routed.hash))

$(GRADE_BUILD)/final.odb: $(GRADE_BUILD)/stamps/final.hash $(GRADE_BUILD)/routed.odb $(GRADE_ROUTED)/parasitics/SS.spef
	@mkdir -p $(GRADE_BUILD)/logs
	ECO_START=routed ECO_NAME=final ECO_HOLD_MARGIN=2 SIGNOFF_DIR=$(GRADE_ROUTED) \
	  $(call LAYOUT_IN,$(GRADE_BUILD),$(SETTINGS_zaniah_1200)) flow/eco.tcl > $(GRADE_BUILD)/logs/final.log 2>&1 \
	  || (tail -20 $(GRADE_BUILD)/logs/final.log; exit 1)
	@if $(LAYOUT_WARNINGS) $(GRADE_BUILD)/logs/final.log; then echo "final: constraints or objects not found"; rm -f $@; exit 1; fi

# ------------------------------------------------------------------
# Layout, views, checks and sign-off
# ------------------------------------------------------------------
grade: $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/final.gds
	@cat $(GRADE_BUILD)/reports/10_droute_wns.rpt $(GRADE_BUILD)/reports/eco_wns.rpt

grade-views: grade
	$(GRADE_MAKE) views

grade-checks: grade
	$(GRADE_MAKE) checks POWER_TABLE=build/signoff/zaniah_1200/power/instances.tsv

RELEASE_GRADE ?=

grade-signoff: grade-views $(GRADE_BUILD)/design.json
	$(GRADE_SIGNOFF) $(RELEASE_GRADE)
	$(MAKE) --no-print-directory grade-checks

# Synthesis, placement and the early checks, for the landing check
grade-ci: $(GRADE_BUILD)/design.json
	$(GRADE_MAKE) place equivalence early check-floorplan

# ------------------------------------------------------------------
# Timing baseline on layout E1
# ------------------------------------------------------------------
# E1 with the sign-off's parasitics, timed against the grade's
# constraints and, for reference, the 1.125 GHz grade's. STA-1062
# tells that lite_clk is generated on a pin of its own.
BASELINE_BUILD = build/grade_baseline
BASELINE_RUNS  = func_1200:func:SS func_1200:func:FF shift:shift:SS shift:shift:FF func:func:SS func:func:FF
BASELINE_TSV   = $(foreach run,$(BASELINE_RUNS),$(BASELINE_BUILD)/$(word 1,$(subst :, ,$(run)))_$(word 3,$(subst :, ,$(run))).tsv)

.PHONY: grade-baseline grade-baseline-selftest

grade-baseline:
	@mkdir -p $(BASELINE_BUILD)
	@for run in $(BASELINE_RUNS); do \
	  IFS=: read -r sdc mode corner <<< "$$run"; \
	  log=$(BASELINE_BUILD)/$${sdc}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner SDC=constraints/$$sdc.sdc DB=$(ECO_BUILD)/final.odb \
	    SPEF=$(ECO_SPEF_DIR)/$$corner.spef OUT=$(BASELINE_BUILD)/$${sdc}_$$corner.tsv \
	    $(call LAYOUT_IN,$(BASELINE_BUILD),) scripts/grade_baseline.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  if $(LAYOUT_WARNINGS) $$log | grep -v STA-1062; then exit 1; fi; \
	  grep -E '^(FIGURE summary|PASS|FAIL)' $$log; \
	done
	python3 scripts/grade_baseline.py --record runs/g0_grade_baseline.rst $(BASELINE_TSV)

# A row that ends at a scan input in the functional mode must be refused.
grade-baseline-selftest:
	@mkdir -p $(CHECKS)
	cp $(BASELINE_BUILD)/func_1200_SS.log $(CHECKS)/spoiled_baseline.log
	awk -F'\t' -v OFS='\t' 'NR == 3 { sub(/\/D$$/, "/SI", $$1) } 1' $(BASELINE_BUILD)/func_1200_SS.tsv > $(CHECKS)/spoiled_baseline.tsv
	$(call expect_failure,grade-baseline-selftest,python3 scripts/grade_baseline.py $(CHECKS)/spoiled_baseline.tsv,matches no class)
