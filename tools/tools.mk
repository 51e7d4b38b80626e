# ==============================================================================
# tools.mk: synthesis, layout and equivalence tool commands
# ==============================================================================

THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH         = THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD) BUILD_DIR=$(BUILD) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Layout scripts are plain OpenROAD Tcl; the router runs them as they stand.
PNR_TOOL := laypnr
PNR       = BUILD_DIR=$(BUILD) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# The ECO revision's rounds run on a copy of the base database in its own folder.
ECO_PNR   = CORE_PERIOD=12.0 BUILD_DIR=$(ECO) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# The metal revision rewires the ECO revision's database in a folder of its own.
METAL_PNR = CORE_PERIOD=12.0 BUILD_DIR=$(METAL) METAL_START=$(ECO)/6_final.odb METAL_PLAN=$(METAL)/plan.tcl \
            $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Pictures come from OpenROAD itself, which reads the stage DEF.
PICTURE   = BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQ_TOOL    := eqcheck
EQ_THREADS := 4
EQ_NETLIST ?= $(BUILD)/2_global.v
EQ_SYNTH   ?= $(BUILD)/synth
EQ_JOB      = THREADS=$(EQ_THREADS) BUILD_DIR=$(BUILD) tclsh tools/eqcheck.tcl
EQ_RUN      = $(EQ_TOOL) --config job.yaml
EQ_JOBS    := rtl_synth synth_layout
