# ==============================================================================
# alioth_anc.toml: sign-off configuration of the base revision
# ==============================================================================

include = ["signoff/alioth_anc.limits.toml", "signoff/alioth_anc.sources.toml"]
design  = "design.json"
patience = 3

# The base revision's build folder; another layout of the same design can be
# judged with -D flow_dir=FOLDER.
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth/alioth_anc.v"
def   = "$flow_dir/6_final.def"
gds   = "$flow_dir/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/alioth_anc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alioth_anc_shift.sdc"]

# ------------------------------------------------------------------------------
# Extra bench runs
# ------------------------------------------------------------------------------

# The run that fills the rx FIFO, the run of transmit resets while a line's
# packets are sent, and the run that ends Y and C packets together for a
# slot's last place, beyond the twelve runs that the design's bench may list.
# The first checks the ports alone here; tb/run.sh also builds it with the
# probes inside the FIFO.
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
built     = "$flow_dir/ir_sources.toml"
