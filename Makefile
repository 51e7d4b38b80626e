# ==============================================================================
# Makefile: synthesis, layout stages and their checks
# ==============================================================================

BUILD       ?= build/flow
ECO         ?= build/eco
METAL       ?= build/metal
CORE_PERIOD ?= 12.5
PLACED_DEF  := $(BUILD)/2_place.def
PYTHON_EXE  ?= python3

include tools/tools.mk
include scripts/scripts.mk
include eco/eco.mk
include eco/metal.mk
include flow/handoff.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/alioth_anc_common.sdc constraints/alioth_anc_func.sdc constraints/alioth_anc_shift.sdc

.DEFAULT_GOAL := place

# A stage whose checks fail after it wrote its database must run again.
.DELETE_ON_ERROR:

.PHONY: ci ci-layout bench tb synth floorplan global place cts route final gds layout ci-flow equivalence early check-floorplan timing \
        picture picture-spares signoff signoff-timing eco eco-signoff metal metal-signoff handoff handoff-eco FORCE

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the content of its files changes, so stages
# rerun on real edits and not on the dates of a fresh checkout.
define content_stamp
$(BUILD)/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,views,flow/cells.tcl flow/views.tcl))
$(eval $(call content_stamp,synth,$(RTL) $(SDC) flow/cells.tcl tools/synth.tcl tools/tools.mk))
$(eval $(call content_stamp,floorplan,$(SDC) flow/cells.tcl flow/setup.tcl flow/floorplan.tcl flow/taps.tcl flow/pdn.tcl flow/scan.tcl tools/tools.mk))
$(eval $(call content_stamp,global,flow/global.tcl flow/scan.tcl flow/setup.tcl))
$(eval $(call content_stamp,detail,flow/detail.tcl flow/fanout.tcl flow/trunk.tcl flow/spares.tcl flow/setup.tcl))
$(eval $(call content_stamp,cts,flow/cts.tcl flow/clock.tcl flow/trunk.tcl flow/setup.tcl $(SDC)))
$(eval $(call content_stamp,route,flow/route.tcl flow/clock.tcl flow/trunk.tcl flow/spares.tcl flow/antenna_check.tcl flow/antenna_fix.tcl flow/setup.tcl))
$(eval $(call content_stamp,final,flow/final.tcl flow/setup.tcl))
$(eval $(call content_stamp,gds,flow/gds.py))
$(eval $(call content_stamp,eco,eco/eco.tcl flow/setup.tcl flow/cells.tcl $(SDC)))
$(eval $(call content_stamp,metal,eco/metal/metal.tcl eco/metal/plan.py flow/setup.tcl flow/cells.tcl $(SDC)))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(BUILD)/views/done: $(BUILD)/stamps/views
	BUILD_DIR=$(BUILD) tclsh flow/views.tcl
	touch $@

$(BUILD)/synth/alioth_anc.v: $(BUILD)/stamps/synth $(BUILD)/views/done
	$(SYNTH) $(BUILD)/synth $(RTL) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	grep -h "^cells\|^registers\|^area\|^worst" $(BUILD)/synth/results.rpt

$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/floorplan $(BUILD)/synth/alioth_anc.v
	$(PNR) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
	grep "^floorplan:\|^scan:" $(BUILD)/floorplan.log

$(BUILD)/2_global.odb: $(BUILD)/stamps/global $(BUILD)/1_floorplan.odb
	$(PNR) flow/global.tcl > $(BUILD)/global.log 2>&1 || (tail -20 $(BUILD)/global.log; exit 1)
	grep "^place:\|^scan:" $(BUILD)/global.log

$(BUILD)/2_place.odb: $(BUILD)/stamps/detail $(BUILD)/2_global.odb
	$(PNR) flow/detail.tcl > $(BUILD)/detail.log 2>&1 || (tail -20 $(BUILD)/detail.log; exit 1)

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts $(BUILD)/2_place.odb
	$(PNR) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)
	grep "^cts:" $(BUILD)/cts.log

# The layout tool's antenna check passed a net that OpenROAD's, as sign-off
# runs it, fails; that check runs on the routed stage, and each pin that it
# lists gets a diode.
ANTENNA_CHECK = BUILD_DIR=$(BUILD) openroad -no_splash -exit

$(BUILD)/5_route.odb: $(BUILD)/stamps/route $(BUILD)/4_cts.odb
	$(PNR) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)
	grep -E "GRT-9010|GRT-9011|DRT-0199|ANT-000" $(BUILD)/route.log | tail -6
	STAGE=5_route ANTENNA_LIST=$(BUILD)/antenna_list.txt $(ANTENNA_CHECK) flow/antenna_check.tcl \
	    > $(BUILD)/antenna_check.log 2>&1 || (tail -20 $(BUILD)/antenna_check.log; exit 1)
	grep "^antenna_check:" $(BUILD)/antenna_check.log
	if [ -s $(BUILD)/antenna_list.txt ]; then \
	    ANTENNA_LIST=$(BUILD)/antenna_list.txt $(PNR) flow/antenna_fix.tcl > $(BUILD)/antenna_fix.log 2>&1 \
	        || (tail -20 $(BUILD)/antenna_fix.log; exit 1); \
	    grep "^antenna_fix:" $(BUILD)/antenna_fix.log; \
	    STAGE=5_route ANTENNA_LIST=$(BUILD)/antenna_left.txt $(ANTENNA_CHECK) flow/antenna_check.tcl \
	        > $(BUILD)/antenna_check_after.log 2>&1 || (tail -20 $(BUILD)/antenna_check_after.log; exit 1); \
	    grep "^antenna_check:" $(BUILD)/antenna_check_after.log; \
	    if [ -s $(BUILD)/antenna_left.txt ]; then echo "antenna_check: FAIL, pins still over a ratio"; exit 1; fi; \
	fi

$(BUILD)/6_final.odb: $(BUILD)/stamps/final $(BUILD)/5_route.odb
	$(PNR) flow/final.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)
	grep "^final:" $(BUILD)/final.log

# The GDS is merged by KLayout from the final DEF and the kit's cell and SRAM layouts.
$(BUILD)/6_final.gds: $(BUILD)/stamps/gds $(BUILD)/6_final.odb
	$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@

# ------------------------------------------------------------------------------
# ECO revision (12.0 ns): timing ECO rounds on the routed base database
# ------------------------------------------------------------------------------

$(ECO)/6_final.odb: $(BUILD)/stamps/eco $(BUILD)/6_final.odb
	mkdir -p $(ECO)
	rm -rf $(ECO)/views && cp -r $(BUILD)/views $(ECO)/views
	$(ECO_PNR) eco/eco.tcl > $(ECO)/eco.log 2>&1 || (tail -20 $(ECO)/eco.log; exit 1)
	grep "^eco:" $(ECO)/eco.log

$(ECO)/6_final.gds: $(ECO)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO)/6_final.def $@

$(ECO)/ir_sources.toml: $(ECO)/6_final.gds scripts/ir_sources.py
	python3 scripts/ir_sources.py $(ECO)/6_final.def $@

eco: $(ECO)/6_final.gds

# The ECO revision's sign-off and the check scripts on its database
eco-signoff: $(ECO)/6_final.gds $(ECO)/ir_sources.toml
	status=0; \
	signoff run signoff/alioth_anc_eco.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k scan-flush reset-xcheck clock-report idle-power utilization repair-classes scan-enable-report spare-reach FINAL_STAGE=$(ECO)/6_final \
	    STAGE_DIR=$(BUILD)/ SCRIPTS_BUILD=build/scripts_eco SPEF_DIR=build/signoff/alioth_anc_eco/parasitics CORE_PERIOD=12.0 || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Metal revision (12.0 ns): the functional change in spare cells and metal
# ------------------------------------------------------------------------------

# The plan names the spare cells and nets of the change from the ECO
# revision's netlist and placement; the stage only rewires and reroutes.
$(METAL)/plan.tcl: $(BUILD)/stamps/metal $(ECO)/6_final.odb
	mkdir -p $(METAL)
	python3 eco/metal/plan.py $(ECO)/6_final.v $(ECO)/6_final.def $@

$(METAL)/6_final.odb: $(METAL)/plan.tcl
	rm -rf $(METAL)/views && cp -r $(BUILD)/views $(METAL)/views
	$(METAL_PNR) eco/metal/metal.tcl > $(METAL)/metal.log 2>&1 || (tail -20 $(METAL)/metal.log; exit 1)
	grep "^metal:" $(METAL)/metal.log
	python3 eco/metal/masks.py $(ECO)/6_final.def $(METAL)/6_final.def | tee $(METAL)/masks.rpt

$(METAL)/6_final.gds: $(METAL)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(METAL)/6_final.def $@

$(METAL)/ir_sources.toml: $(METAL)/6_final.gds scripts/ir_sources.py
	python3 scripts/ir_sources.py $(METAL)/6_final.def $@

metal: $(METAL)/6_final.gds

# The metal revision's sign-off and the check scripts on its database
metal-signoff: $(METAL)/6_final.gds $(METAL)/ir_sources.toml metal-src metal-synth
	status=0; \
	signoff run signoff/alioth_anc_metal.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k scan-flush reset-xcheck clock-report idle-power utilization repair-classes scan-enable-report spare-reach FINAL_STAGE=$(METAL)/6_final \
	    STAGE_DIR=$(BUILD)/ SCRIPTS_BUILD=build/scripts_metal SPEF_DIR=build/signoff/alioth_anc_metal/parasitics CORE_PERIOD=12.0 || status=1; \
	exit $$status

synth:     $(BUILD)/synth/alioth_anc.v
floorplan: $(BUILD)/1_floorplan.odb
global:    $(BUILD)/2_global.odb
place:     $(BUILD)/2_place.odb
cts:       $(BUILD)/4_cts.odb
route:     $(BUILD)/5_route.odb
final:     $(BUILD)/6_final.odb
gds:       $(BUILD)/6_final.gds
layout:    gds picture

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The sign-off checks, the testbench and the layout checks run side by side,
# so that CI keeps to its 20 minutes with coverage on.
ci:
	$(MAKE) --no-print-directory -j 3 -O bench tb ci-layout

ci-layout:
	$(MAKE) --no-print-directory ci-flow equivalence check-floorplan early

# Lock, design, testbench, mutants and coverage through the sign-off command.
# These checks are the longest part of make ci and run alone after its first
# minutes, so they take more jobs than the layout's pinned thread count.
BENCH_JOBS ?= 14

bench:
	signoff run signoff/alioth_anc.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out build/signoff_bench

# Every testbench run in Verilator, with the probes inside the design that
# sign-off's bench may not have, then the unit testbenches and the merge's
# formal miter
tb:
	BUILD=build/tb JOBS=$(THREADS) tb/run.sh && BUILD=build/tb_units JOBS=$(THREADS) tb/run_units.sh && BUILD=build/formal tb/formal/run.sh

# Through global placement, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(BUILD)/2_global.odb
	STAGE=2_global $(PNR) flow/checks.tcl > $(BUILD)/checks.log 2>&1; status=$$?; grep "^check" $(BUILD)/checks.log; exit $$status

# The netlist of the last ci-flow stage against the RTL, through the
# synthesized netlist; each job must pass.
equivalence: $(BUILD)/2_global.odb
	$(EQ_JOB) $(BUILD)/equivalence $(EQ_NETLIST) $(EQ_SYNTH) $(RTL)
	for job in $(EQ_JOBS); do (cd $$(realpath $(BUILD)/equivalence/$$job) && $(EQ_RUN)) || exit 1; done

early: $(BUILD)/2_place.odb
	signoff run signoff/alioth_anc.toml --early $(PLACED_DEF) --out build/signoff_early

check-floorplan: $(BUILD)/2_place.odb
	BUILD_DIR=$(BUILD) FLOORPLAN_DEF=$(BUILD)/1_floorplan.def PLACED_DEF=$(PLACED_DEF) \
	    $(PNR) scripts/check_floorplan.tcl

timing: $(BUILD)/2_place.odb
	CORE_PERIOD=12.5 $(PNR) flow/timing.tcl > $(BUILD)/timing_12.5.log 2>&1
	CORE_PERIOD=12.0 $(PNR) flow/timing.tcl > $(BUILD)/timing_12.0.log 2>&1
	head -5 $(BUILD)/timing_2_place_12.5.rpt $(BUILD)/timing_2_place_12.0.rpt

picture: $(BUILD)/2_place.odb $(BUILD)/6_final.odb
	mkdir -p doc/figures
	STAGE=2_place IMAGE=doc/figures/placed.png WIDTH=1200 $(PICTURE) flow/picture.tcl
	STAGE=6_final IMAGE=doc/figures/layout.png $(PICTURE) flow/picture.tcl

# The base revision's GDS with its spare groups marked, drawn by KLayout
picture-spares: $(BUILD)/6_final.gds
	mkdir -p doc/figures
	$(PYTHON_EXE) flow/spares_picture.py $(BUILD)/6_final.gds $(BUILD)/6_final.def doc/figures/layout_spares.png

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Timing, limits and clocks on the routed layout, between layouts
signoff-timing: $(BUILD)/6_final.gds
	signoff run signoff/alioth_anc.toml --only slack,electrical,clocks --out build/signoff_timing -j 8

# Every stage rebuilt to GDS, then the whole sign-off and the check scripts;
# each must pass. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: $(BUILD)/6_final.gds $(BUILD)/ir_sources.toml
	status=0; \
	signoff run signoff/alioth_anc.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k scan-flush reset-xcheck clock-report idle-power utilization repair-classes scan-enable-report spare-reach || status=1; \
	exit $$status

# Supply feed points at the met5 strap ends, compared with the committed list
$(BUILD)/ir_sources.toml: $(BUILD)/6_final.gds scripts/ir_sources.py
	python3 scripts/ir_sources.py $(BUILD)/6_final.def $@
