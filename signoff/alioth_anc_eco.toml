# ==============================================================================
# alioth_anc_eco.toml: sign-off configuration of the ECO revision
# ==============================================================================

# The ECO revision is the base revision's routed database after the timing
# ECO rounds of eco/, signed off with the same limits at a core clock of
# 12.0 ns. Its netlist must equal the frozen synthesized netlist, and the
# database may differ from the base only as the [frozen] table allows.

include = ["signoff/alioth_anc.limits.toml", "signoff/alioth_anc.sources.toml"]
name    = "alioth_anc_eco"
design  = "design.json"
patience = 3

[vars]
eco_dir  = "build/eco"
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth/alioth_anc.v"
def   = "$eco_dir/6_final.def"
gds   = "$eco_dir/6_final.gds"

# ------------------------------------------------------------------------------
# Period goal and frozen base
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 12.0

# The workload run's core clock at the ECO period, as the func mode signs off.
[power]
workload = "test=workload,seed=1 +period_ns=12.0"

[frozen]
start  = "$flow_dir/6_final.def"
keep   = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a timing ECO on the routed base database: sizes and buffers only, macros, pins, grid and clock tree unchanged, no base cell moved; the fill and decap cells, taken out for room, are laid again in the same places"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/alioth_anc_func.sdc"]
vars = { CORE_PERIOD = "12.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/alioth_anc_shift.sdc"]

# ------------------------------------------------------------------------------
# Extra bench runs
# ------------------------------------------------------------------------------

# The runs beyond the design's twelve, as in the base revision's
# configuration.
[[extra_bench]]
top      = "alioth_anc_tb"
files    = ["model/anc_model_pkg.sv", "tb/anc_bench_pkg.sv", "tb/alioth_anc_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=fifo_full +seed=1",
            "+test=reset_tx_send +seed=1",
            "+test=end_order +seed=1"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The layout's run-time copies of the macro LEFs give each input pin a gate
# area, so that the antenna check sees the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$flow_dir/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_bank*u_ram/addr0*", "u_bank*u_ram/addr1*", "u_bank*u_ram/wmask0*",
          "u_desc.u_ram/addr0*", "u_desc.u_ram/addr1*", "u_desc.u_ram/wmask0*"]
reason = "the macros' Liberty asks 0.04 ns on address and mask pins, which no sky130hd cell meets at ss_100C_1v60; port registers beside the pins drive them"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.write_gray_q", "u_rx_fifo.read_gray_q",
          "u_tx_fifo_y.write_gray_q", "u_tx_fifo_y.read_gray_q",
          "u_tx_fifo_c.write_gray_q", "u_tx_fifo_c.read_gray_q",
          "u_merge.toggle_q", "u_line_ctrl.ack_q", "u_config.run_q",
          "u_parser_y.drop_q", "u_parser_c.drop_q"]
reason = "Gray-coded FIFO pointers, the line event toggle and its acknowledge, the RUN level, and the parsers' Gray counts of the last deleted packet, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_rx_n", "rst_tx_n"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, and enters each neighbouring domain through a two-stage synchronizer as a synchronous clear"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_entry[*].entry_q", "u_tx_fifo_y.store", "u_tx_fifo_c.store"]
reason = "FIFO words, read only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_merge.ev_line_q", "u_merge.ev_tag_q", "u_merge.ev_hanc_q", "u_merge.ev_active_q",
          "u_merge.ev_stable_q", "u_merge.ev_cut_q"]
reason = "line event fields, held by the merge until the acknowledge and taken after the synchronized toggle has changed"

# ------------------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------------------

# The feed points at the met5 strap ends follow the outline, so the committed
# list must equal the one written from the final layout.
[[rebuilt]]
committed = "signoff/alioth_anc.sources.toml"
built     = "$eco_dir/ir_sources.toml"
