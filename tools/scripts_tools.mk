# ==============================================================================
# scripts_tools.mk: tool commands of the check scripts
# ==============================================================================

SCRIPT_THREADS ?= 4

# ------------------------------------------------------------------------------
# Gate-level simulation
# ------------------------------------------------------------------------------

# Four-state runs from an all-X start. Cell timing is off, as the kit's
# functional models with unit delay are used.
GATE_SIM   = poppy sim -nospecify --timescale 1ns/1ps --threads $(SCRIPT_THREADS)
SCAN_SIM   = $(GATE_SIM) --top scan_flush_tb -f
RESET_SIM  = $(GATE_SIM) --top reset_xcheck_tb -f
SHIFT_SIM  = $(GATE_SIM) --top shift_power_tb -f

# ------------------------------------------------------------------------------
# Layout reads
# ------------------------------------------------------------------------------

# The scripts are plain OpenROAD Tcl and read the stage database or its DEF.
SCRIPT_PNR = laypnr -threads $(SCRIPT_THREADS) -no_splash -exit

# The power analyses run SCRIPT_THREADS at a time, one thread each.
POWER_PNR  = laypnr -threads 1 -no_splash -exit
