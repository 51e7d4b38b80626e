# ==============================================================================
# metal.mk: patched sources, bench and synthesis of the metal revision
# ==============================================================================

METAL_SRC     := build/metal/src
METAL_DESIGN  := build/metal/design.json
METAL_SYNTH   := build/metal/synth
METAL_STAMPS  := build/metal/stamps
METAL_PATCHES := eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch
METAL_BASE    := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh)) design.json

.PHONY: metal-src metal-bench metal-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The stamps change only with the content of their files, so the copy is
# redone on a real edit of a patch or a base source, not on a fresh date.
$(METAL_STAMPS)/src: FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_PATCHES) $(METAL_BASE) eco/metal/design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_DESIGN): $(METAL_STAMPS)/src
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl model tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -N -d $(METAL_SRC) < $$patch || exit 1; done
	python3 eco/metal/design.py design.json $(METAL_SRC) $@

metal-src: $(METAL_DESIGN)

# ------------------------------------------------------------------------------
# Bench and mutants
# ------------------------------------------------------------------------------

metal-bench: $(METAL_DESIGN)
	signoff run signoff/alioth_anc_metal.toml --only lock,design,bench,mutants,faults -j $(THREADS) --out build/signoff_metal_bench

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The base revision's script and run-time views, on the patched RTL alone
$(METAL_STAMPS)/synth: $(METAL_DESIGN) FORCE
	@sha256sum $(METAL_SRC)/rtl/*.sv $(SDC) flow/cells.tcl tools/synth.tcl tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SYNTH)/alioth_anc.v: $(METAL_STAMPS)/synth $(METAL_DESIGN) $(BUILD)/views/done
	mkdir -p $(@D)
	$(SYNTH) $(@D) $(addprefix $(METAL_SRC)/,$(RTL)) > build/metal/synth.log 2>&1 || (tail -20 build/metal/synth.log; exit 1)
	grep -h "^cells\|^registers\|^area\|^worst" $(@D)/results.rpt

metal-synth: $(METAL_SYNTH)/alioth_anc.v
