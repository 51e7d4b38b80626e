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
