# ------------------------------------------------------------------
# checks.mk
# Project checks of the zaniah layout and netlists
# ------------------------------------------------------------------

DB             ?= $(BUILD)/final.odb
NETLIST        ?= $(BUILD)/final.v
SYNTH_NETLIST  ?= $(BUILD)/synth/zaniah.v
SCAN_NETLIST   ?= $(NETLIST)
SPEF           ?=
POWER_TABLE    ?= build/signoff/zaniah/power/instances.tsv
ACTIVITY       ?=
ACTIVITY_SCOPE ?= zaniah_tb/dut
CHECKS         ?= $(BUILD)/checks
MODES          ?= func shift
CORNERS        ?= SS FF

DEF             = $(patsubst %.odb,%.def,$(DB))
LIB_DIR         = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RUN_CHECK       = DB=$(DB) SPEF=$(SPEF) SYNTH_NETLIST=$(SYNTH_NETLIST) $(LAYOUT)

.PHONY: check-views check-views-selftest

.PHONY: checks checks-selftest \
        check-stage-use check-fanout check-vt check-utilization check-clocks \
        check-hotspot check-scan-shift check-xprop check-chain-balance \
        check-stage-use-selftest check-fanout-selftest check-vt-selftest \
        check-utilization-selftest check-clocks-selftest check-hotspot-selftest \
        check-scan-shift-selftest check-xprop-selftest pin-table-selftest check-chain-balance-selftest

checks: check-stage-use check-fanout check-vt check-utilization check-clocks \
        check-hotspot check-scan-shift check-xprop check-chain-balance

checks-selftest: check-stage-use-selftest check-fanout-selftest check-vt-selftest \
        check-utilization-selftest check-clocks-selftest check-hotspot-selftest \
        check-scan-shift-selftest check-xprop-selftest pin-table-selftest check-chain-balance-selftest

# ------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------
check-stage-use:
	$(RUN_CHECK) scripts/check_stage_use.tcl

check-fanout:
	$(RUN_CHECK) scripts/check_fanout.tcl

check-vt:
	$(RUN_CHECK) scripts/check_vt.tcl

check-utilization:
	$(RUN_CHECK) scripts/check_utilization.tcl

check-clocks:
	@status=0; \
	for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(RUN_CHECK) scripts/check_clocks.tcl || status=1; \
	  done; \
	done; \
	exit $$status

check-hotspot:
	DEF=$(DEF) POWER_TABLE=$(POWER_TABLE) ACTIVITY=$(ACTIVITY) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  $(LAYOUT) scripts/check_hotspot.tcl

# ------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------
# Not part of checks. The sign-off's activity file is read at the
# typical corner only, and a named file that is missing stops the run.
# ACTIVITY already names the hot-spot check's dump, so the file has a
# variable of its own.
.PHONY: power-breakdown

CORNERS_POWER  ?= TT SS
SPEF_DIR       ?= build/signoff/zaniah/parasitics
POWER_ACTIVITY ?= build/signoff/zaniah/activity/activity.tcl

power-breakdown:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in $(CORNERS_POWER); do \
	  activity=; \
	  if [ $$corner = TT ]; then activity=$(POWER_ACTIVITY); fi; \
	  CORNER=$$corner DB=$(DB) SPEF=$(SPEF_DIR)/$$corner.spef ACTIVITY=$$activity \
	    REPORT=$(CHECKS)/power_breakdown_$$corner.rpt $(LAYOUT) scripts/power_breakdown.tcl || status=1; \
	done; \
	exit $$status

# Ungated register groups of the final netlist by workload activity
.PHONY: gating-candidates

gating-candidates:
	@mkdir -p $(CHECKS)
	python3 scripts/gating_candidates.py $(NETLIST) $(POWER_ACTIVITY) > $(CHECKS)/gating_candidates.rpt
	@tail -3 $(CHECKS)/gating_candidates.rpt

# ------------------------------------------------------------------
# Simulation checks
# ------------------------------------------------------------------
# Cell models come from the slow Liberty at run time. The clock gate
# has no function there, so the project's own model stands in.
$(CHECKS)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "$(foreach file,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*)),read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@"

# A netlist written from a layout database of the build
$(CHECKS)/%.v: $(BUILD)/%.odb
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $$::env(NETLIST_DB)' \
	  'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $$::env(NETLIST_OUT)' > $(CHECKS)/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) $(CHECKS)/write_netlist.tcl

# The simulator's command line lives with the other tools, as
# $(call SIMULATION,FILE_LIST,TOP).
define simulate
	@test -n '$(value SIMULATION)' || (echo "FAIL $(1): no SIMULATION command in tools/tools.mk"; exit 1)
	@test -f $(2) || (echo "FAIL $(1): no netlist $(2)"; exit 1)
	printf '%s\n' +incdir+$(3) $(CHECKS)/cells.v sim/ICGx1_ASAP7_75t_L.v sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v $(2) $(4) > $(3)/files.f
	$(call SIMULATION,$(3)/files.f,$(5))
endef

check-scan-shift: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/scan
	python3 scripts/check_scan_shift.py $(SCAN_NETLIST) $(CHECKS)/scan/chains.svh
	$(call simulate,scan-shift,$(SCAN_NETLIST),$(CHECKS)/scan,tb/scan_shift_tb.sv,scan_shift_tb)

# Runs on the table that the scan-shift check writes.
check-chain-balance: check-scan-shift
	python3 scripts/check_chain_balance.py $(CHECKS)/scan/chains.svh

check-xprop: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/xprop
	$(call simulate,xprop,$(NETLIST),$(CHECKS)/xprop,tb/xprop_tb.sv,xprop_tb)

# ------------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------------
# Each feeds its check one input spoiled on purpose and passes only
# when the check refuses it with its own message. The refusal is shown
# indented under the self-test's verdict, without the check's FAIL
# word, so that a FAIL at the start of a line always means a miss.
define expect_failure
	@if $(2) > $(CHECKS)/$(1).log 2>&1; then \
	  cat $(CHECKS)/$(1).log; echo "FAIL $(1): the spoiled input was accepted"; exit 1; \
	elif grep -q '$(3)' $(CHECKS)/$(1).log; then \
	  echo "PASS $(1): the spoiled input was refused"; \
	  grep -m 1 '$(3)' $(CHECKS)/$(1).log | sed -E 's/^(FAIL )?/  refused with: /'; \
	else \
	  tail -20 $(CHECKS)/$(1).log; echo "FAIL $(1): the check failed without its message"; exit 1; \
	fi
endef

# The F2 registers take another name, as after an RTL change that
# the stage table has not followed.
check-stage-use-selftest:
	@mkdir -p $(CHECKS)
	sed 's/u_filter\.result_q/u_filter.result_hold/g; s/u_filter\.pending\.first_q/u_filter.pending.first_hold/g' $(DEF) > $(CHECKS)/renamed.def
	$(call expect_failure,check-stage-use-selftest,DB=$(CHECKS)/renamed.def $(LAYOUT) scripts/check_stage_use.tcl,no register of stage F2)

# The first clone of each register hands its sinks back to the net
# before it, which is the register's own. The placed database is the
# base, because routed nets carry their wiring between the pin lists.
check-fanout-selftest:
	@mkdir -p $(CHECKS)
	sed -zE 's/ \+ USE SIGNAL ;\n +- [^ ]+__clone1 \( u_config[^ ]+__clone1 QN \)/\n     /g' $(BUILD)/7_placed.def > $(CHECKS)/unclone.def
	$(call expect_failure,check-fanout-selftest,DB=$(CHECKS)/unclone.def $(LAYOUT) scripts/check_fanout.tcl,registers drive more than)

# Every LVT and RVT cell becomes its SLVT twin.
check-vt-selftest:
	@mkdir -p $(CHECKS)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(DEF) > $(CHECKS)/slvt.def
	$(call expect_failure,check-vt-selftest,DB=$(CHECKS)/slvt.def $(LAYOUT) scripts/check_vt.tcl,FAIL vt: SLVT share)

# One cell loses its place.
check-utilization-selftest:
	@mkdir -p $(CHECKS)
	sed -E '0,/^( +- _[0-9]+_ [A-Za-z0-9_]+) \+ PLACED \( -?[0-9]+ -?[0-9]+ \) [NSEWF]+ ;/s//\1 ;/' $(DEF) > $(CHECKS)/unplaced.def
	$(call expect_failure,check-utilization-selftest,DB=$(CHECKS)/unplaced.def SYNTH_NETLIST=$(SYNTH_NETLIST) $(LAYOUT) scripts/check_utilization.tcl,instances are not placed)

# The lite_clk tree loses its drive: every clock buffer that it
# feeds becomes the smallest one. The base is the database after the
# tree, before routing, so no wire stands in the way of the change.
check-clocks-selftest:
	@mkdir -p $(CHECKS)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/^( +- clkbuf_[^ ]*lite_clk[^ ]*) BUFx[0-9]+f?_ASAP7_75t_[LR] /\1 BUFx2_ASAP7_75t_L /' $(BUILD)/8_cts.def > $(CHECKS)/weak_tree.def
	$(call expect_failure,check-clocks-selftest,MODE=func CORNER=SS DB=$(CHECKS)/weak_tree.def SPEF= $(LAYOUT) scripts/check_clocks.tcl,crossing skew)

# The die is drawn three times as wide and tall, which puts the
# keep-out beyond every cell.
check-hotspot-selftest:
	@mkdir -p $(CHECKS)
	awk '/^DIEAREA/ { $$7 = $$7 * 3; $$8 = $$8 * 3 } { print }' $(DEF) > $(CHECKS)/wide.def
	$(call expect_failure,check-hotspot-selftest,DEF=$(CHECKS)/wide.def POWER_TABLE=$(POWER_TABLE) ACTIVITY=$(ACTIVITY) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) $(LAYOUT) scripts/check_hotspot.tcl,lies .* from the monitor keep-out)

# The scan enable of one flop is tied low, so that flop captures its
# functional input in place of the chain.
check-scan-shift-selftest: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/scan_broken
	sed -E '0,/\.SE\([^)]*\)/s//.SE(1\x27b0)/' $(SCAN_NETLIST) > $(CHECKS)/scan_broken/netlist.v
	python3 scripts/check_scan_shift.py $(CHECKS)/scan_broken/netlist.v $(CHECKS)/scan_broken/chains.svh
	printf '%s\n' +incdir+$(CHECKS)/scan_broken $(CHECKS)/cells.v sim/ICGx1_ASAP7_75t_L.v sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v \
	  $(CHECKS)/scan_broken/netlist.v tb/scan_shift_tb.sv > $(CHECKS)/scan_broken/files.f
	$(call expect_failure,check-scan-shift-selftest,$(call SIMULATION,$(CHECKS)/scan_broken/files.f,scan_shift_tb),bits came back wrong)

# The first chain is made 999 flops long.
check-chain-balance-selftest:
	sed -E "/CHAIN_LENGTH/s/'\{[0-9]+/'{999/" $(CHECKS)/scan/chains.svh > $(CHECKS)/unbalanced_chains.svh
	$(call expect_failure,check-chain-balance-selftest,python3 scripts/check_chain_balance.py $(CHECKS)/unbalanced_chains.svh,clk chains run from)

# The core reset port reaches no logic.
check-xprop-selftest: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/xprop_broken
	sed -E 's/\(rst_n\)/(1\x27b1)/' $(NETLIST) > $(CHECKS)/xprop_broken/netlist.v
	printf '%s\n' $(CHECKS)/cells.v sim/ICGx1_ASAP7_75t_L.v sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v $(CHECKS)/xprop_broken/netlist.v \
	  tb/xprop_tb.sv > $(CHECKS)/xprop_broken/files.f
	$(call expect_failure,check-xprop-selftest,$(call SIMULATION,$(CHECKS)/xprop_broken/files.f,xprop_tb),unknown control output)

# The pin section is cut out of the DEF, and then one pin loses its
# placement.
pin-table-selftest:
	@mkdir -p $(CHECKS)
	awk '/^PINS /,/^END PINS/ { next } { print }' $(DEF) > $(CHECKS)/no_pins.def
	$(call expect_failure,pin-table-selftest-section,python3 scripts/pin_table.py $(CHECKS)/no_pins.def $(CHECKS)/no_pins.rst,no PINS section)
	awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && !done && sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \) [NSEWF]+ ;/, ";") { done = 1 } { print }' $(DEF) > $(CHECKS)/unplaced_pin.def
	$(call expect_failure,pin-table-selftest-placement,python3 scripts/pin_table.py $(CHECKS)/unplaced_pin.def $(CHECKS)/unplaced_pin.rst,has no placement)

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
VIEW_MODELS = $(foreach corner,$(CORNERS),$(VIEWS)/zaniah_$(corner).lib)

check-views: $(VIEWS)/zaniah.lef $(VIEW_MODELS) $(VIEW_WORK)/func_no_driver.sdc $(BUILD)/final.def
	python3 scripts/check_views.py abstract $(VIEWS)/zaniah.lef $(BUILD)/final.def $(GDS_LEFS)
	python3 scripts/check_views.py models $(BUILD)/final.def $(VIEW_WORK)/func_no_driver.sdc $(VIEW_MODELS)

# Four spoiled inputs: the abstract as written before the keep-out
# was cut from it, the clock pin moved to M4, one M2 wire drawn
# across the keep-out in the DEF, and the first input with a hold
# arc left without it. The comparison is then fed the FF model as if
# it were the SS one.
check-views-selftest: $(VIEWS)/zaniah.lef $(VIEW_MODELS) $(VIEW_WORK)/func_no_driver.sdc $(BUILD)/final.def
	@mkdir -p $(CHECKS)/views
	sed '0,/LAYER M5 ;/s//LAYER M4 ;/' $(VIEWS)/zaniah.lef > $(CHECKS)/views/moved_pin.lef
	sed -E '0,/^ +NEW M2 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/s//      NEW M2 ( 60000 70000 ) ( 85000 * )/' $(BUILD)/final.def > $(CHECKS)/views/crossing.def
	sed '0,/timing_type : hold_rising/s//timing_type : non_seq_hold_rising/' $(VIEWS)/zaniah_SS.lib > $(CHECKS)/views/no_hold_SS.lib
	$(call expect_failure,check-views-keepout-selftest,python3 scripts/check_views.py abstract $(VIEW_WORK)/zaniah_bloated.lef $(BUILD)/final.def $(GDS_LEFS),M2 obstructions overlap the keep-out)
	$(call expect_failure,check-views-pin-selftest,python3 scripts/check_views.py abstract $(CHECKS)/views/moved_pin.lef $(BUILD)/final.def $(GDS_LEFS),pin clk: shapes differ)
	$(call expect_failure,check-views-wire-selftest,python3 scripts/check_views.py abstract $(VIEWS)/zaniah.lef $(CHECKS)/views/crossing.def $(GDS_LEFS),on M2 lies in the keep-out)
	$(call expect_failure,check-views-model-selftest,python3 scripts/check_views.py models $(BUILD)/final.def $(VIEW_WORK)/func_no_driver.sdc $(CHECKS)/views/no_hold_SS.lib,lacks hold arcs)
	STEP=budgets $(SPOILED_COMPARE) $(LAYOUT) scripts/compare_views.tcl > $(CHECKS)/views/budgets.log 2>&1
	STEP=model $(SPOILED_COMPARE) $(LAYOUT) scripts/compare_views.tcl > $(CHECKS)/views/model.log 2>&1
	$(call expect_failure,check-views-compare-selftest,STEP=block $(SPOILED_COMPARE) $(LAYOUT) scripts/compare_views.tcl,FAIL compare: .* differs by)

SPOILED_COMPARE = CORNER=SS VIEWS=$(CHECKS)/views DB=$(BUILD)/final.odb SPEF=$(VIEWS)/zaniah.spef \
                  SDC=$(VIEW_WORK)/func_no_driver.sdc MODEL=$(VIEWS)/zaniah_FF.lib NETLIST=$(BUILD)/final.v
