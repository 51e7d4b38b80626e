# ==============================================================================
# eco.mk: guard test of the ECO round
# ==============================================================================

GUARD_DIR   ?= build/eco_guards
GUARD_BASE  ?= $(BUILD)/6_final.odb
GUARD_VIEWS ?= $(BUILD)/views
GUARD_SETTLED ?= build/eco/6_final.odb

.PHONY: eco-guards

# The round's command is passed with its build folder left as ${ECO_DIR},
# which the script sets to each case's own folder.
eco-guards: ECO = $${ECO_DIR}
eco-guards: THREADS = 2
eco-guards:
	ECO_RUN='$(ECO_PNR)' GUARD_DIR=$(GUARD_DIR) GUARD_BASE=$(GUARD_BASE) GUARD_VIEWS=$(GUARD_VIEWS) GUARD_SETTLED=$(GUARD_SETTLED) \
	    bash eco/guard_test.sh

# Guard test of the metal revision's stage: each case rewires a copy of the
# ECO revision's database by the committed plan, in a folder of its own.
GUARD_METAL_PLAN ?= build/metal/plan.tcl

.PHONY: metal-guards

metal-guards: METAL = $${METAL_DIR}
metal-guards: THREADS = 4
metal-guards:
	METAL_RUN='$(METAL_PNR)' GUARD_START=$(ECO)/6_final.odb GUARD_PLAN=$(GUARD_METAL_PLAN) GUARD_VIEWS=$(BUILD)/views \
	    GUARD_DIR=build/metal_guards bash eco/metal/guard_test.sh
