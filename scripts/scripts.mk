# ==============================================================================
# scripts.mk: scan, reset, clock, power and utilization checks
# ==============================================================================

# The including Makefile keeps its own default goal.
scripts_default_goal := $(.DEFAULT_GOAL)

include tools/scripts_tools.mk

SCRIPTS_BUILD ?= build/scripts
FINAL_STAGE   ?= build/flow/6_final
FINAL_NETLIST ?= $(FINAL_STAGE).v

.PHONY: scan-flush reset-xcheck clock-report tree-report idle-power utilization repair-classes scan-enable-report \
        shift-power spare-reach scripts-checks

scripts-checks: scan-flush reset-xcheck clock-report idle-power utilization

# ------------------------------------------------------------------------------
# Simulation checks
# ------------------------------------------------------------------------------

scan-flush:
	SCAN_SIM="$(SCAN_SIM)" SCAN_BUILD=$(SCRIPTS_BUILD)/scan_flush \
	    python3 scripts/scan_flush.py $(FINAL_NETLIST)

reset-xcheck:
	RESET_SIM="$(RESET_SIM)" RESET_BUILD=$(SCRIPTS_BUILD)/reset_xcheck \
	    python3 scripts/reset_xcheck.py $(FINAL_NETLIST)

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

FLOORPLAN_DEF ?= build/flow/1_floorplan.def
LAYOUT_DEF    ?= $(FINAL_STAGE).def

utilization:
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) LAYOUT_DEF=$(LAYOUT_DEF) $(SCRIPT_PNR) scripts/utilization.tcl

CLOCK_DB      ?= $(FINAL_STAGE).odb
CLOCK_MODES   ?= func shift
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# One session for each mode and corner, so that every arrival is that corner's.
clock-report:
	@mkdir -p $(SCRIPTS_BUILD)/clock_report
	@status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    log=$(SCRIPTS_BUILD)/clock_report/$$mode.$$corner.log; \
	    CLOCK_DB=$(CLOCK_DB) MODE=$$mode CORNER=$$corner CLOCK_BUILD=$(SCRIPTS_BUILD)/clock_report \
	        $(SCRIPT_PNR) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(clock_report:|clock |clk_| {11}|Error|\[ERROR)" $$log || echo "clock_report: FAIL $$mode/$$corner, no report in $$log"; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "clock_report: FAIL"; exit 1; fi; echo "clock_report: PASS"

# The scan_en tree in shift at the slow and fast corners, for the integration
# notes: loads, insertion, transition and slack. A report; sign-off judges
# the slack.
SCAN_ENABLE_DB      ?= $(FINAL_STAGE).odb
SCAN_ENABLE_CORNERS ?= ss_100C_1v60 ff_n40C_1v95

scan-enable-report:
	@mkdir -p $(SCRIPTS_BUILD)/scan_enable_report
	@status=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	    log=$(SCRIPTS_BUILD)/scan_enable_report/$$corner.log; \
	    SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) CORNER=$$corner SPEF_DIR=$(SPEF_DIR) \
	        $(SCRIPT_PNR) scripts/scan_enable_report.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(scan_enable_report:|Error|\[ERROR)" $$log; \
	    grep -q "^scan_enable_report: PASS $$corner" $$log || { status=1; echo "scan_enable_report: FAIL $$corner, see $$log"; }; \
	done; \
	exit $$status

# Size, insertion and wire of the trees that run at idle, for the power budget.
TREE_SPEF ?= $(SPEF_DIR)/ss_100C_1v60.spef

tree-report:
	TREE_DB=$(CLOCK_DB) TREE_SPEF=$(TREE_SPEF) $(SCRIPT_PNR) scripts/tree_report.tcl > $(SCRIPTS_BUILD)/tree_report.log 2>&1 \
	    || (cat $(SCRIPTS_BUILD)/tree_report.log; exit 1)
	grep "^tree_report:" $(SCRIPTS_BUILD)/tree_report.log

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

POWER_DB   ?= $(FINAL_STAGE).odb
BENCH_ROOT ?= .

# The revision's own typical SPEF: the ECO revision's run passes SPEF_DIR.
SPEF_DIR   ?= build/signoff/alioth_anc/parasitics
POWER_SPEF ?= $(SPEF_DIR)/tt_025C_1v80.spef

idle-power:
	POWER_TOOL="$(POWER_PNR)" POWER_BUILD=$(SCRIPTS_BUILD)/idle_power POWER_JOBS=$(SCRIPT_THREADS) BENCH_ROOT=$(BENCH_ROOT) \
	    CORE_PERIOD=$(CORE_PERIOD) POWER_SPEF=$(POWER_SPEF) \
	    python3 scripts/idle_power.py $(FINAL_NETLIST) $(POWER_DB)

# Cell power and static IR drop in scan shift, from a shift simulation of the
# netlist; SHIFT_ACTIVITY judges a given dump in its place.
SHIFT_SPEF     ?= $(POWER_SPEF)
SHIFT_ACTIVITY ?=

shift-power:
	@mkdir -p $(SCRIPTS_BUILD)/shift_power
	@test -f $(LAYOUT_DEF) || { echo "shift_power: FAIL no file $(LAYOUT_DEF)"; exit 1; }
	python3 scripts/ir_sources.py $(LAYOUT_DEF) $(SCRIPTS_BUILD)/shift_power/ir_sources.toml
	SHIFT_SIM="$(SHIFT_SIM)" SHIFT_TOOL="$(SCRIPT_PNR)" SHIFT_BUILD=$(SCRIPTS_BUILD)/shift_power \
	    SHIFT_SPEF=$(SHIFT_SPEF) SHIFT_ACTIVITY=$(SHIFT_ACTIVITY) IR_SOURCES=$(SCRIPTS_BUILD)/shift_power/ir_sources.toml \
	    python3 scripts/shift_power.py $(FINAL_NETLIST) $(POWER_DB)

# Repair cells by the nets they serve, the stage that added them and their
# power, from the idle power check's instance files. A report, not a check.
STAGE_DIR ?= $(dir $(FINAL_STAGE))
VIEW_DIR  ?= $(STAGE_DIR)views

repair-classes:
	python3 scripts/repair_classes.py --stages $(STAGE_DIR) \
	    --power $(SCRIPTS_BUILD)/idle_power/worst_full_instances.txt $(SCRIPTS_BUILD)/idle_power/worst_idle_instances.txt \
	    --list $(SCRIPTS_BUILD)/repair_classes_cells.txt \
	    $(LAYOUT_DEF) $(VIEW_DIR)/sky130_fd_sc_hd_merged.lef $(VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	    $(VIEW_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef > $(SCRIPTS_BUILD)/repair_classes.txt; \
	    status=$$?; cat $(SCRIPTS_BUILD)/repair_classes.txt; exit $$status

# Distance from the logic cells to the spare groups, and the spares in use.
# A report, not a check.
spare-reach:
	@mkdir -p $(SCRIPTS_BUILD)
	python3 scripts/spare_reach.py $(LAYOUT_DEF) $(VIEW_DIR)/sky130_fd_sc_hd_merged.lef > $(SCRIPTS_BUILD)/spare_reach.txt; \
	    status=$$?; cat $(SCRIPTS_BUILD)/spare_reach.txt; exit $$status

.DEFAULT_GOAL := $(scripts_default_goal)
