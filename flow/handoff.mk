# ==============================================================================
# handoff.mk: hand-off views, their check, and timing, IR and power reports
# ==============================================================================

HANDOFF ?= build/handoff
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES   := func shift

.PHONY: handoff handoff-eco handoff-metal check-views

# ------------------------------------------------------------------------------
# Views against the final DEF
# ------------------------------------------------------------------------------

# $(1) revision folder, $(2) stage folder
define check_views
	python3 scripts/check_views.py --def $(2)/6_final.def --lef $(HANDOFF)/$(1)/alioth_anc.lef \
	    --sdc $(HANDOFF)/$(1)/alioth_anc_common.sdc $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/alioth_anc_$(corner).lib) \
	    $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/alioth_anc_shift_$(corner).lib) \
	    > $(HANDOFF)/$(1)/check_views.rpt; status=$$?; cat $(HANDOFF)/$(1)/check_views.rpt; exit $$status
endef

check-views:
	$(call check_views,base,$(BUILD))
	$(call check_views,eco,$(ECO))
	$(call check_views,metal,$(METAL))

# ------------------------------------------------------------------------------
# Steps of one revision
# ------------------------------------------------------------------------------

# $(1) revision folder, $(2) stage folder, $(3) layout command, $(4) core
# period, $(5) sign-off configuration name. In order: views and timing (one
# session for each corner and mode), the GDS, the check of the views, idle and
# full-load power at each format on the views' typical SPEF, static IR drop
# with the workload's activity, and sign-off's own IR summary where sign-off
# ran on this layout. The idle figure is over its limit, so the power check's
# FAIL on that ratio alone still gives a complete report, and any other
# failure stops the hand-off.
define handoff_steps
	mkdir -p $(HANDOFF)/$(1)
	for corner in $(CORNERS); do for mode in $(MODES); do \
	    log=$(HANDOFF)/$(1)/$$corner.$$mode.log; \
	    STAGE_DIR=$(2) HANDOFF=$(HANDOFF)/$(1) CORNER=$$corner MODE=$$mode CORE_PERIOD=$(4) $(3) flow/handoff.tcl \
	        > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^handoff:" $$log; done; done
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/alioth_anc.gds
	$(call check_views,$(1),$(2))
	$(MAKE) -s --no-print-directory idle-power FINAL_STAGE=$(2)/6_final SCRIPTS_BUILD=$(HANDOFF)/$(1) \
	    CORE_PERIOD=$(4) POWER_SPEF=$(HANDOFF)/$(1)/alioth_anc_tt_025C_1v80.spef > $(HANDOFF)/$(1)/power.log 2>&1; \
	grep "^idle_power:" $(HANDOFF)/$(1)/power.log > $(HANDOFF)/$(1)/power.rpt; \
	if grep -q "^idle_power: PASS" $(HANDOFF)/$(1)/power.rpt; then \
	    echo "handoff: power in $(HANDOFF)/$(1)/power.rpt, idle target met"; \
	elif [ "$$(grep -c '^idle_power: FAIL' $(HANDOFF)/$(1)/power.rpt)" = 1 ] && \
	     grep -Eq "^idle_power: FAIL idle power [0-9.]+% of full load$$" $(HANDOFF)/$(1)/power.rpt; then \
	    echo "handoff: power in $(HANDOFF)/$(1)/power.rpt, $$(grep '^idle_power: FAIL' $(HANDOFF)/$(1)/power.rpt)"; \
	else \
	    tail -20 $(HANDOFF)/$(1)/power.log; echo "handoff: FAIL no complete power report, see $(HANDOFF)/$(1)/power.log"; exit 1; \
	fi
	STAGE_DIR=$(2) HANDOFF=$(HANDOFF)/$(1) IR_SOURCES=$(2)/ir_sources.toml \
	    ACTIVITY=$(HANDOFF)/$(1)/idle_power/workload.saif $(3) flow/handoff_ir.tcl \
	    > $(HANDOFF)/$(1)/ir.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/ir.log; exit 1; }
	grep "^handoff_ir:" $(HANDOFF)/$(1)/ir.log
	signoff_ir=build/signoff/$(5)/ir; \
	if [ -f $$signoff_ir/VPWR.log ] && [ -f $$signoff_ir/VGND.log ] && [ $$signoff_ir/VPWR.log -nt $(2)/6_final.def ]; then \
	    { echo "Summary lines of sign-off's static IR report in $$signoff_ir, as written"; echo; \
	      awk '/^#+ IR report/,/^#+$$/' $$signoff_ir/VPWR.log $$signoff_ir/VGND.log; \
	    } > $(HANDOFF)/$(1)/ir_signoff.rpt; \
	    echo "handoff: sign-off's IR summary in $(HANDOFF)/$(1)/ir_signoff.rpt"; \
	else \
	    rm -f $(HANDOFF)/$(1)/ir_signoff.rpt; \
	    echo "handoff: sign-off's IR report in $$signoff_ir is missing or older than $(2)/6_final.def, not copied"; \
	fi
endef

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------

handoff: $(BUILD)/6_final.gds $(BUILD)/ir_sources.toml
	$(call handoff_steps,base,$(BUILD),$(PNR),12.5,alioth_anc)

handoff-eco: $(ECO)/6_final.gds $(ECO)/ir_sources.toml
	$(call handoff_steps,eco,$(ECO),$(ECO_PNR),12.0,alioth_anc_eco)

handoff-metal: $(METAL)/6_final.gds $(METAL)/ir_sources.toml
	$(call handoff_steps,metal,$(METAL),$(METAL_PNR),12.0,alioth_anc_metal)
