# ------------------------------------------------------------------
# spare.mk
# Spare-cell base of release 1.4
# ------------------------------------------------------------------

SPARE_BUILD   = build/zaniah_spare
SPARE_MAKE    = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD)
SPARE_SIGNOFF = signoff run signoff/zaniah_spare.toml $(RELEASE)

SDC_zaniah_spare      = constraints/func.sdc
SETTINGS_zaniah_spare = flow/settings_spare.tcl

.PHONY: spare spare-views spare-checks spare-signoff spare-picture

# ------------------------------------------------------------------
# Spare-cell base
# ------------------------------------------------------------------
# Spare groups are placed into the free sites of layout E1's routed
# database, which stays in its own folder.
$(eval $(call stamp,zaniah_spare,final,flow/spare_eco.tcl $(call common,zaniah_spare) $(SDC_zaniah_spare) $(ECO_STAMP)))

$(SPARE_BUILD)/final.odb: $(SPARE_BUILD)/stamps/final.hash $(ECO_BUILD)/final.odb
	@mkdir -p $(SPARE_BUILD)/logs
	SPARE_START=$(ECO_BUILD) $(call LAYOUT_IN,$(SPARE_BUILD),$(SETTINGS_zaniah_spare)) flow/spare_eco.tcl \
	  > $(SPARE_BUILD)/logs/spare.log 2>&1 || (tail -20 $(SPARE_BUILD)/logs/spare.log; rm -f $@; exit 1)
	@if $(LAYOUT_WARNINGS) $(SPARE_BUILD)/logs/spare.log; then echo "spare: constraints or objects not found"; rm -f $@; exit 1; fi

$(eval $(call view_rules,zaniah_spare))

spare: $(SPARE_BUILD)/final.gds
	@cat $(SPARE_BUILD)/reports/spare_droute_wns.rpt

spare-views: spare
	$(SPARE_MAKE) views

# ------------------------------------------------------------------
# Spare checks
# ------------------------------------------------------------------
# The spare table of a layout against the plan: all spares idle on the
# base, used and left counted on the fix.
SPARE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: check-spares check-spares-selftest check-spare-scan-selftest

check-spares:
	@mkdir -p $(CHECKS)
	python3 scripts/check_spares.py $(SPARE_MODE) $(NETLIST) $(SETTINGS_zaniah_spare) $(CHECKS)/spares.tsv $(SPARE_LEFS)

# One input of the first idle NAND2 is left open.
check-spares-selftest:
	@mkdir -p $(CHECKS)
	nand=$$(grep -m1 -oE 'NAND2xp5_ASAP7_75t_R spare_\w+ \(\.A\(spare_\w+_tie\),' $(NETLIST) | cut -d' ' -f2); \
	  test -n "$$nand" || { echo "FAIL check-spares-selftest: no idle NAND2 spare in $(NETLIST)"; exit 1; }; \
	  perl -0pe "s/( $$nand \(\.A\([^)]*\)),\s*\.B\([^)]*\)/\1/" $(NETLIST) > $(CHECKS)/open_spare.v
	$(call expect_failure,check-spares-selftest,python3 scripts/check_spares.py base $(CHECKS)/open_spare.v $(SETTINGS_zaniah_spare) $(CHECKS)/open_spare.tsv $(SPARE_LEFS),is not tied)

# The first idle spare flop takes a clock but joins no chain.
check-spare-scan-selftest:
	@mkdir -p $(CHECKS)
	flop=$$(grep -m1 -oE 'SDFHx1_ASAP7_75t_R spare_\w+ \(\.CLK\(spare_\w+_tie\)' $(NETLIST) | cut -d' ' -f2); \
	  clock=$$(grep -m1 -oE '\.CLK\(clknet[^)]*\)' $(NETLIST)); \
	  test -n "$$flop" -a -n "$$clock" || { echo "FAIL check-spare-scan-selftest: no idle spare flop or clock net in $(NETLIST)"; exit 1; }; \
	  sed -E "/ $$flop /s/\.CLK\([^)]*\)/$$clock/" $(NETLIST) > $(CHECKS)/clocked_spare.v
	$(call expect_failure,check-spare-scan-selftest,python3 scripts/check_scan_shift.py $(CHECKS)/clocked_spare.v $(CHECKS)/clocked_spare.svh,the chains hold)

# ------------------------------------------------------------------
# Checks and sign-off of the base
# ------------------------------------------------------------------
# The base keeps E1's chains.
.PHONY: spare-chains

spare-chains:
	@test -f $(ECO_CHAINS) || $(ECO_MAKE) check-scan-shift
	python3 scripts/compare_chains.py $(ECO_CHAINS) $(SPARE_BUILD)/checks/scan/chains.svh

spare-checks: spare
	$(SPARE_MAKE) checks POWER_TABLE=build/signoff/zaniah_spare/power/instances.tsv SYNTH_NETLIST=$(ECO_BUILD)/synth/zaniah.v
	$(SPARE_MAKE) check-spares check-spares-selftest check-spare-scan-selftest SPARE_MODE=base
	$(MAKE) --no-print-directory spare-chains

spare-signoff: spare-views
	$(SPARE_SIGNOFF)
	$(MAKE) --no-print-directory spare-checks

# ------------------------------------------------------------------
# Pictures of the base
# ------------------------------------------------------------------
# The whole block, and the register file with the spare groups of its
# fine grid
SPARE_CLOSE_UP = 56,0,100,40

spare-picture: $(SPARE_BUILD)/final.odb
	@mkdir -p $(SPARE_BUILD)/pictures
	DB=$(SPARE_BUILD)/final.odb UNIT_MAP=$(SPARE_BUILD)/pictures/units.tsv $(LAYOUT) scripts/unit_map.tcl
	klayout -zz -rd units=$(SPARE_BUILD)/pictures/units.tsv -rd cells=$(SPARE_BUILD)/reports/spare_cells.tsv \
	  -rd labels=0 -rd box=0,0,216.432,144.18 -rd png=$(SPARE_BUILD)/pictures/spares.png -r scripts/eco_picture.py
	klayout -zz -rd units=$(SPARE_BUILD)/pictures/units.tsv -rd cells=$(SPARE_BUILD)/reports/spare_cells.tsv \
	  -rd labels=0 -rd box=$(SPARE_CLOSE_UP) -rd width=1200 -rd png=$(SPARE_BUILD)/pictures/spares_close_up.png -r scripts/eco_picture.py

# On a fix, one input of the first used NOR2 is left open.
.PHONY: check-spares-fix-selftest

check-spares-fix-selftest:
	@mkdir -p $(CHECKS)
	nor=$$(grep -m1 -oE 'NOR2xp33_ASAP7_75t_R spare_\w+ \(\.A\(fix_' $(NETLIST) | cut -d' ' -f2); \
	  test -n "$$nor" || { echo "FAIL check-spares-fix-selftest: no used NOR2 spare in $(NETLIST)"; exit 1; }; \
	  perl -0pe "s/( $$nor \(\.A\([^)]*\)),\s*\.B\([^)]*\)/\1/" $(NETLIST) > $(CHECKS)/open_used_spare.v
	$(call expect_failure,check-spares-fix-selftest,python3 scripts/check_spares.py fix $(CHECKS)/open_used_spare.v $(SETTINGS_zaniah_spare) $(CHECKS)/open_used_spare.tsv $(SPARE_LEFS),open)
