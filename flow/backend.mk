# ------------------------------------------------------------------
# backend.mk
# Clock tree, routing, ECO and hand-off views
# ------------------------------------------------------------------

.PHONY: cts route final views timing-eco

PLATFORM  = $(FLOW_HOME)/platforms/asap7
VIEWS     = $(BUILD)/views
CORNERS   = SS FF

# ------------------------------------------------------------------
# Input hashes
# ------------------------------------------------------------------
$(eval $(call stamp,8_cts,flow/cts.tcl flow/scan_order.tcl $(COMMON) constraints/func.sdc $(STAMPS)/7_placed.hash))
$(eval $(call stamp,10_droute,flow/route.tcl $(COMMON) $(STAMPS)/8_cts.hash))
$(eval $(call stamp,10_vt,flow/vt_swap.tcl $(COMMON) constraints/func.sdc $(STAMPS)/10_droute.hash))
$(eval $(call stamp,final,flow/finish.tcl $(COMMON) constraints/func.sdc $(STAMPS)/10_vt.hash))
$(eval $(call stamp,eco,flow/eco.tcl $(COMMON) $(STAMPS)/final.hash))

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
$(eval $(call stage,8_cts,cts,$(BUILD)/7_placed.odb))
$(eval $(call stage,10_droute,route,$(BUILD)/8_cts.odb))
# The ECO's folder holds a final layout that the ECO made, so its views
# and checks are run there without the stages that lead to it.
ifndef ECO_LAYOUT
$(eval $(call stage,final,finish,$(BUILD)/10_droute.odb $(BUILD)/10_vt_swap.tsv))
endif

# The swap list is the stage's result, since its session holds the
# extracted wires and the routed layout is kept as it is.
$(BUILD)/10_vt_swap.tsv: $(STAMPS)/10_vt.hash $(BUILD)/10_droute.odb
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/vt_swap.tcl > $(LOGS)/10_vt.log 2>&1 || (tail -20 $(LOGS)/10_vt.log; exit 1)
	@if $(LAYOUT_WARNINGS) $(LOGS)/10_vt.log; then echo "10_vt: constraints or objects not found"; rm -f $@; exit 1; fi
$(eval $(call stage,eco,eco,$(BUILD)/final.odb))

$(BUILD)/final.def: $(BUILD)/final.odb ;
$(BUILD)/eco.def:   $(BUILD)/eco.odb ;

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
VIEW_WORK   = $(VIEWS)/work
VIEW_INPUTS = $(BUILD)/final.odb flow/views.tcl $(COMMON)
VIEW_FILES  = zaniah.gds zaniah.v zaniah.lef zaniah.spef \
              $(foreach corner,$(CORNERS),zaniah_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),zaniah_$(mode).sdc $(mode).sdc)

# $(call view_session,LOG,SETTINGS,TARGETS): one session of the views script
define view_session
	@mkdir -p $(LOGS) $(VIEW_WORK)
	$(2) $(LAYOUT) flow/views.tcl > $(LOGS)/views_$(1).log 2>&1 || (tail -20 $(LOGS)/views_$(1).log; exit 1)
	@if $(LAYOUT_WARNINGS) $(LOGS)/views_$(1).log; then echo "views: constraints or objects not found"; rm -f $(3); exit 1; fi
endef

$(BUILD)/final.v: $(BUILD)/final.odb ;

$(VIEWS)/zaniah.lef $(VIEWS)/zaniah.spef &: $(VIEW_INPUTS)
	$(call view_session,abstract,,$(VIEWS)/zaniah.lef $(VIEWS)/zaniah.spef)

$(VIEW_WORK)/func_no_driver.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell\s/d' $< > $@

# One session for each corner, so no corner lends another its delays.
$(VIEWS)/zaniah_%.lib: $(VIEW_INPUTS) $(VIEWS)/zaniah.spef $(VIEW_WORK)/func_no_driver.sdc
	$(call view_session,$*,VIEW_CORNER=$*,$@)

$(VIEWS)/zaniah_%.sdc: $(VIEW_INPUTS) $(VIEWS)/zaniah.spef constraints/%.sdc
	$(call view_session,sdc_$*,VIEW_MODE=$*,$@)

$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc): $(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/zaniah.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/zaniah.v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Each model is timed in a parent of its own and compared with the
# block at its corner: budgets first, then the model, then the block.
COMPARE = CORNER=$* VIEWS=$(VIEWS) DB=$(BUILD)/final.odb SPEF=$(VIEWS)/zaniah.spef \
          SDC=$(VIEW_WORK)/func_no_driver.sdc MODEL=$(VIEWS)/zaniah_$*.lib NETLIST=$(BUILD)/final.v

# The report, compare_CORNER.rpt beside the views, stays when the
# comparison fails; the marker in the work folder does not.
$(VIEW_WORK)/compare_%.passed: $(VIEWS)/zaniah_%.lib $(VIEWS)/zaniah.spef $(VIEW_WORK)/func_no_driver.sdc \
                               $(BUILD)/final.odb $(BUILD)/final.v scripts/compare_views.tcl
	@mkdir -p $(LOGS)
	@for step in budgets model block; do \
	  echo "compare_views.tcl $* $$step"; \
	  STEP=$$step $(COMPARE) $(LAYOUT) scripts/compare_views.tcl > $(LOGS)/compare_$*_$$step.log 2>&1 \
	    || { grep -E '^(FIGURE|FAIL)' $(LOGS)/compare_$*_$$step.log || tail -20 $(LOGS)/compare_$*_$$step.log; exit 1; }; \
	  if $(LAYOUT_WARNINGS) $(LOGS)/compare_$*_$$step.log; then echo "compare: constraints or objects not found"; exit 1; fi; \
	done
	@grep -E '^(FIGURE|PASS)' $(LOGS)/compare_$*_block.log
	@touch $@

views: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(foreach corner,$(CORNERS),$(VIEW_WORK)/compare_$(corner).passed) check-views

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------
# The LEF paths of the technology file are made absolute, because
# KLayout counts them from the folder of the DEF and otherwise streams
# the layout without its vias. The SRAM has no layout of its own and
# stays an empty cell. The keep-out's routing blockages have no layer
# in the map and are not streamed.
GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds
GDS_LEFS  = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM)/lef/fakeram_256x128.lef
GDS_TECH  = $(BUILD)/klayout.lyt
GDS_MERGE = GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz \
            -rd design_name=zaniah \
            -rd in_files="$(GDS_CELLS)" \
            -rd seal_file= \
            -rd tech_file=$(GDS_TECH) \
            -rd layer_map= \
            -r $(FLOW_HOME)/util/def2stream.py

$(GDS_TECH): $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed -e 's|<lef-files>[^<]*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(BUILD)/%.gds: $(BUILD)/%.def $(GDS_TECH)
	@mkdir -p $(LOGS)
	$(GDS_MERGE) -rd in_def=$< -rd out_file=$@ > $(LOGS)/$*_gds.log 2>&1 || (tail -20 $(LOGS)/$*_gds.log; exit 1)
	@if grep -Hi "warning\|error" $(LOGS)/$*_gds.log | grep -v "GDS_ALLOW_EMPTY\|DEF UNITS\|purpose 'BLK'"; then rm -f $@; exit 1; fi
