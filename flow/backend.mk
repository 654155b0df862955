# ------------------------------------------------------------------
# backend.mk
# Clock tree, routing, ECO and hand-off views
# ------------------------------------------------------------------

.PHONY: cts route final views timing-eco

PLATFORM  = $(FLOW_HOME)/platforms/asap7
VIEWS     = $(BUILD)/views
VIEW_WORK = $(VIEWS)/work
CORNERS   = SS FF

# ------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------
# $(call routing_rules,CONFIG)
define routing_rules
$(call stamp,$(1),8_cts,flow/cts.tcl flow/scan_order.tcl $(call common,$(1)) $(SDC_$(1)) build/$(1)/stamps/$(CTS_START_$(1)).hash)
$(call stamp,$(1),10_droute,flow/route.tcl $(call common,$(1)) build/$(1)/stamps/8_cts.hash)
$(call stamp,$(1),10_vt,flow/vt_swap.tcl $(call common,$(1)) $(SDC_$(1)) build/$(1)/stamps/10_droute.hash)
$(call stamp,$(1),$(FINISH_$(1)),flow/finish.tcl $(call common,$(1)) $(SDC_$(1)) build/$(1)/stamps/10_vt.hash)

$(call stage,$(1),8_cts,cts,build/$(1)/$(CTS_START_$(1)).odb)
$(call stage,$(1),10_droute,route,build/$(1)/8_cts.odb)
$(call stage,$(1),$(FINISH_$(1)),finish,build/$(1)/10_droute.odb build/$(1)/10_vt_swap.tsv)

# The swap list is the stage's result, since its session holds the
# extracted wires and the routed layout is kept as it is.
build/$(1)/10_vt_swap.tsv: build/$(1)/stamps/10_vt.hash build/$(1)/10_droute.odb
	@mkdir -p build/$(1)/logs
	$(call LAYOUT_IN,build/$(1),$(SETTINGS_$(1))) flow/vt_swap.tcl > build/$(1)/logs/10_vt.log 2>&1 \
	  || (tail -20 build/$(1)/logs/10_vt.log; exit 1)
	@if $(LAYOUT_WARNINGS) build/$(1)/logs/10_vt.log; then echo "10_vt: constraints or objects not found"; rm -f $$@; exit 1; fi
endef

# The 1.2 GHz grade's finishing stage writes routed.odb, which its ECO
# on the sign-off's parasitics takes to final.odb (flow/grade.mk). The
# compact derivative's tree starts after its spare stage.
FINISH_zaniah      = final
FINISH_zaniah_1200 = routed

CTS_START_zaniah      = 7_placed
CTS_START_zaniah_1200 = 7_placed

$(foreach config,zaniah zaniah_1200,$(eval $(call routing_rules,$(config))))

# Timing ECO of the 1.125 GHz grade's final layout
$(eval $(call stamp,zaniah,eco,flow/eco.tcl $(call common,zaniah) build/zaniah/stamps/final.hash))
$(eval $(call stage,zaniah,eco,eco,build/zaniah/final.odb))
build/zaniah/eco.def: build/zaniah/eco.odb ;

cts: $(BUILD)/8_cts.odb
	@cat $(BUILD)/reports/8_cts_wns.rpt

route: $(BUILD)/10_droute.odb
	@cat $(BUILD)/reports/10_droute_wns.rpt

final: $(BUILD)/final.odb $(BUILD)/final.gds

timing-eco: $(BUILD)/eco.odb $(BUILD)/eco.gds
	@cat $(BUILD)/reports/eco_before_wns.rpt

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
VIEW_MODES  = func shift
VIEW_FILES  = zaniah.gds zaniah.v zaniah.lef zaniah.spef \
              $(foreach corner,$(CORNERS),zaniah_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),zaniah_$(mode).sdc $(mode).sdc)

# $(call view_session,CONFIG,LOG,SETTINGS,TARGETS): one session of the
# views script
define view_session
	@mkdir -p build/$(1)/logs build/$(1)/views/work
	$(3) $(call LAYOUT_IN,build/$(1),$(SETTINGS_$(1))) flow/views.tcl > build/$(1)/logs/views_$(2).log 2>&1 \
	  || (tail -20 build/$(1)/logs/views_$(2).log; exit 1)
	@if $(LAYOUT_WARNINGS) build/$(1)/logs/views_$(2).log; then echo "views: constraints or objects not found"; rm -f $(4); exit 1; fi
endef

# Each model is timed in a parent of its own and compared with the
# block at its corner: budgets first, then the model, then the block.
# The report, compare_CORNER.rpt beside the views, stays when the
# comparison fails; the marker in the work folder does not.
# $(call view_rules,CONFIG)
define view_rules
build/$(1)/final.def build/$(1)/final.v: build/$(1)/final.odb ;

build/$(1)/views/zaniah.lef build/$(1)/views/zaniah.spef &: build/$(1)/final.odb flow/views.tcl $(call common,$(1))
	$(call view_session,$(1),abstract,,build/$(1)/views/zaniah.lef build/$(1)/views/zaniah.spef)

build/$(1)/views/work/func_no_driver.sdc: $(SDC_$(1))
	@mkdir -p $$(@D)
	sed '/^\s*set_driving_cell\s/d' $$< > $$@

# One session for each corner, so no corner lends another its delays.
build/$(1)/views/zaniah_%.lib: build/$(1)/final.odb flow/views.tcl $(call common,$(1)) \
                               build/$(1)/views/zaniah.spef build/$(1)/views/work/func_no_driver.sdc
	$(call view_session,$(1),$$*,VIEW_CORNER=$$*,$$@)

build/$(1)/views/zaniah_func.sdc: build/$(1)/final.odb flow/views.tcl $(call common,$(1)) \
                                  build/$(1)/views/zaniah.spef $(SDC_$(1))
	$(call view_session,$(1),sdc_func,VIEW_MODE=func,$$@)

build/$(1)/views/zaniah_shift.sdc: build/$(1)/final.odb flow/views.tcl $(call common,$(1)) \
                                   build/$(1)/views/zaniah.spef constraints/shift.sdc
	$(call view_session,$(1),sdc_shift,VIEW_MODE=shift,$$@)

build/$(1)/views/func.sdc: $(SDC_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/shift.sdc: constraints/shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/zaniah.gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/zaniah.v: build/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/work/compare_%.passed: build/$(1)/views/zaniah_%.lib build/$(1)/views/zaniah.spef \
                                        build/$(1)/views/work/func_no_driver.sdc build/$(1)/final.odb \
                                        build/$(1)/final.v scripts/compare_views.tcl
	@mkdir -p build/$(1)/logs
	@for step in budgets model block; do \
	  echo "compare_views.tcl $$* $$$$step"; \
	  STEP=$$$$step CORNER=$$* VIEWS=build/$(1)/views DB=build/$(1)/final.odb SPEF=build/$(1)/views/zaniah.spef \
	    SDC=build/$(1)/views/work/func_no_driver.sdc MODEL=build/$(1)/views/zaniah_$$*.lib NETLIST=build/$(1)/final.v \
	    $(call LAYOUT_IN,build/$(1),$(SETTINGS_$(1))) scripts/compare_views.tcl > build/$(1)/logs/compare_$$*_$$$$step.log 2>&1 \
	    || { grep -E '^(FIGURE|FAIL)' build/$(1)/logs/compare_$$*_$$$$step.log || tail -20 build/$(1)/logs/compare_$$*_$$$$step.log; exit 1; }; \
	  if $(LAYOUT_WARNINGS) build/$(1)/logs/compare_$$*_$$$$step.log; then echo "compare: constraints or objects not found"; exit 1; fi; \
	done
	@grep -E '^(FIGURE|PASS)' build/$(1)/logs/compare_$$*_block.log
	@touch $$@

# The LEF paths of the technology file are made absolute, because
# KLayout counts them from the folder of the DEF and otherwise streams
# the layout without its vias.
build/$(1)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $$(@D)
	sed -e 's|<lef-files>[^<]*</lef-files>|$(foreach lef,$(call gds_lefs,$(1)),<lef-files>$(lef)</lef-files>)|' $$< > $$@

build/$(1)/%.gds: build/$(1)/%.def build/$(1)/klayout.lyt
	@mkdir -p build/$(1)/logs
	$(GDS_MERGE) -rd in_files="$(strip $(call gds_cells,$(1)))" -rd tech_file=build/$(1)/klayout.lyt \
	  -rd in_def=$$< -rd out_file=$$@ > build/$(1)/logs/$$*_gds.log 2>&1 \
	  || (tail -20 build/$(1)/logs/$$*_gds.log; exit 1)
	@if grep -Hi "warning\|error" build/$(1)/logs/$$*_gds.log | grep -v "GDS_ALLOW_EMPTY\|DEF UNITS\|purpose 'BLK'"; then rm -f $$@; exit 1; fi
endef

views: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(foreach corner,$(CORNERS),$(VIEW_WORK)/compare_$(corner).passed) check-views

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------
# The SRAM has no layout of its own and stays an empty cell. The
# keep-out's routing blockages have no layer in the map and are not
# streamed. A configuration with SLVT_CONFIG set also streams the SLVT
# cells.
SLVT_zaniah_1200 = 1

gds_cells = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
            $(if $(SLVT_$(1)),$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds)
gds_lefs  = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(if $(SLVT_$(1)),$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
            $(PLATFORM)/lef/fakeram_256x128.lef

GDS_LEFS  = $(strip $(call gds_lefs,$(CONFIG)))
GDS_MERGE = GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz \
            -rd design_name=zaniah \
            -rd seal_file= \
            -rd layer_map= \
            -r $(FLOW_HOME)/util/def2stream.py

$(foreach config,zaniah zaniah_eco zaniah_1200,$(eval $(call view_rules,$(config))))
