# ------------------------------------------------------------------
# tools.mk
# Tool command lines of the build
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# $(call SYNTHESIS_IN,FOLDER,RTL,SDC,SETTINGS): netlist of FOLDER,
# timed against SDC. SETTINGS are assignments of SYNTH_VT (threshold
# voltages, the first gives the flops), SYNTH_DONT_USE (cells barred
# beside the script's own) and SYNTH_GOAL (balanced or speed).
SYNTHESIS_IN = $(4) SYNTH_SDC=$(3) gatesyn tools/synth.tcl $(1)/synth $(THREADS) $(2)

# A constraint that synthesis cannot run is only a warning there.
SYNTHESIS_WARNINGS = grep -H "SDC-002"

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# $(call LAYOUT_IN,FOLDER,SETTINGS): a layout session on FOLDER, with
# the settings file of its grade, if any
LAYOUT_IN    = BUILD_DIR=$(1) GRADE_SETTINGS=$(2) THREADS=$(THREADS) laypnr -exit
LAYOUT       = $(call LAYOUT_IN,$(BUILD),$(SETTINGS_$(notdir $(BUILD))))

# A stage log with a timer warning fails the stage: it is how a
# constraint that matches nothing, or an empty object list, shows.
LAYOUT_WARNINGS = grep -H "\[WARNING STA-"

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------
EQUIVALENCE  = THREADS=$(THREADS) tools/eqcheck.sh

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
SIGNOFF      = signoff run signoff/$(notdir $(BUILD)).toml $(SIGNOFF_VARS_$(notdir $(BUILD)))

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
# $(call SIMULATION,FILE_LIST,TOP): four-state run, compiled and run at once
SIMULATION   = poppy sim --seed 1 --threads 4 --top $(2) -f $(1)
