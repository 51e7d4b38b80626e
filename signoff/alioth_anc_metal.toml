# ==============================================================================
# alioth_anc_metal.toml: sign-off configuration of the metal revision
# ==============================================================================

# The metal revision is the ECO revision's routed database with one functional
# change made in metal by spare cells: CTRL bit 1, UNMATCHED_PASS. Its RTL,
# reference model and testbench are the patched copies that make metal-src
# writes under build/metal/src.

include  = ["signoff/alioth_anc.limits.toml", "signoff/alioth_anc.sources.toml"]
name     = "alioth_anc_metal"
design   = "build/metal/design.json"
patience = 3

[vars]
metal_dir = "build/metal"
eco_dir   = "build/eco"
flow_dir  = "build/flow"

[files]
synth = "build/metal/synth/alioth_anc.v"
def   = "$metal_dir/6_final.def"
gds   = "$metal_dir/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The bench elaborates the macros from these entries. The layout's run-time
# copies of the macro LEFs give each input pin a gate area, so that the
# antenna check sees the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$flow_dir/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ------------------------------------------------------------------------------
# Extra bench runs
# ------------------------------------------------------------------------------

# The runs beyond the design's twelve, as in the other revisions, from the copy
[[extra_bench]]
top      = "alioth_anc_tb"
files    = ["build/metal/src/model/anc_model_pkg.sv", "build/metal/src/tb/anc_bench_pkg.sv",
            "build/metal/src/tb/alioth_anc_tb.sv"]
inc      = ["build/metal/src/tb"]
plusargs = ["+test=fifo_full +seed=1",
            "+test=reset_tx_send +seed=1",
            "+test=end_order +seed=1"]

# ------------------------------------------------------------------------------
# Faults of the new logic
# ------------------------------------------------------------------------------

# Each plants one bug of CTRL.UNMATCHED_PASS in the patched copy, which the
# bench must catch.
[[fault]]
name  = "cfg_data_bit0"
build = "sh tests/cases/metal/plant.sh cfg_data_bit0"
fails = "bench"

[[fault]]
name  = "cfg_data_bit2"
build = "sh tests/cases/metal/plant.sh cfg_data_bit2"
fails = "bench"

[[fault]]
name  = "cfg_data_inverted"
build = "sh tests/cases/metal/plant.sh cfg_data_inverted"
fails = "bench"

[[fault]]
name  = "cfg_output_one"
build = "sh tests/cases/metal/plant.sh cfg_output_one"
fails = "bench"

[[fault]]
name  = "cfg_output_zero"
build = "sh tests/cases/metal/plant.sh cfg_output_zero"
fails = "bench"

[[fault]]
name  = "cfg_read_inverted"
build = "sh tests/cases/metal/plant.sh cfg_read_inverted"
fails = "bench"

[[fault]]
name  = "cfg_read_one"
build = "sh tests/cases/metal/plant.sh cfg_read_one"
fails = "bench"

[[fault]]
name  = "cfg_read_swapped"
build = "sh tests/cases/metal/plant.sh cfg_read_swapped"
fails = "bench"

[[fault]]
name  = "cfg_read_zero"
build = "sh tests/cases/metal/plant.sh cfg_read_zero"
fails = "bench"

[[fault]]
name  = "cfg_reset_lost"
build = "sh tests/cases/metal/plant.sh cfg_reset_lost"
fails = "bench"

[[fault]]
name  = "cfg_reset_one"
build = "sh tests/cases/metal/plant.sh cfg_reset_one"
fails = "bench"

[[fault]]
name  = "cfg_write_always"
build = "sh tests/cases/metal/plant.sh cfg_write_always"
fails = "bench"

[[fault]]
name  = "cfg_write_any_address"
build = "sh tests/cases/metal/plant.sh cfg_write_any_address"
fails = "bench"

[[fault]]
name  = "cfg_write_never"
build = "sh tests/cases/metal/plant.sh cfg_write_never"
fails = "bench"

[[fault]]
name  = "cfg_write_other_address"
build = "sh tests/cases/metal/plant.sh cfg_write_other_address"
fails = "bench"

[[fault]]
name  = "cfg_write_without_go"
build = "sh tests/cases/metal/plant.sh cfg_write_without_go"
fails = "bench"

[[fault]]
name  = "flt_class_c_one"
build = "sh tests/cases/metal/plant.sh flt_class_c_one"
fails = "bench"

[[fault]]
name  = "flt_class_c_two"
build = "sh tests/cases/metal/plant.sh flt_class_c_two"
fails = "bench"

[[fault]]
name  = "flt_class_inverted"
build = "sh tests/cases/metal/plant.sh flt_class_inverted"
fails = "bench"

[[fault]]
name  = "flt_class_select_c_one"
build = "sh tests/cases/metal/plant.sh flt_class_select_c_one"
fails = "bench"

[[fault]]
name  = "flt_class_select_y_one"
build = "sh tests/cases/metal/plant.sh flt_class_select_y_one"
fails = "bench"

[[fault]]
name  = "flt_class_select_zero"
build = "sh tests/cases/metal/plant.sh flt_class_select_zero"
fails = "bench"

[[fault]]
name  = "flt_class_y_one"
build = "sh tests/cases/metal/plant.sh flt_class_y_one"
fails = "bench"

[[fault]]
name  = "flt_class_y_two"
build = "sh tests/cases/metal/plant.sh flt_class_y_two"
fails = "bench"

[[fault]]
name  = "flt_default_found"
build = "sh tests/cases/metal/plant.sh flt_default_found"
fails = "bench"

[[fault]]
name  = "flt_default_reset_one"
build = "sh tests/cases/metal/plant.sh flt_default_reset_one"
fails = "bench"

[[fault]]
name  = "flt_match_and"
build = "sh tests/cases/metal/plant.sh flt_match_and"
fails = "bench"

[[fault]]
name  = "flt_match_bit_inverted"
build = "sh tests/cases/metal/plant.sh flt_match_bit_inverted"
fails = "bench"

[[fault]]
name  = "flt_match_c_one"
build = "sh tests/cases/metal/plant.sh flt_match_c_one"
fails = "bench"

[[fault]]
name  = "flt_match_c_zero"
build = "sh tests/cases/metal/plant.sh flt_match_c_zero"
fails = "bench"

[[fault]]
name  = "flt_match_found_inverted"
build = "sh tests/cases/metal/plant.sh flt_match_found_inverted"
fails = "bench"

[[fault]]
name  = "flt_match_xor"
build = "sh tests/cases/metal/plant.sh flt_match_xor"
fails = "bench"

[[fault]]
name  = "flt_match_y_one"
build = "sh tests/cases/metal/plant.sh flt_match_y_one"
fails = "bench"

[[fault]]
name  = "flt_match_y_zero"
build = "sh tests/cases/metal/plant.sh flt_match_y_zero"
fails = "bench"

[[fault]]
name  = "top_input_zero"
build = "sh tests/cases/metal/plant.sh top_input_zero"
fails = "bench"

# ------------------------------------------------------------------------------
# Period goal and frozen ECO revision
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 12.0

# The workload run's core clock at the metal revision's period.
[power]
workload = "test=workload,seed=1 +period_ns=12.0"

# Only signal wiring may change: every cell, the fill and the supply wiring
# stay as the ECO revision placed them, and met5 and via4 are held.
[frozen]
start  = "$eco_dir/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "a functional change made in spare cells and metal on the routed ECO revision: connections of spare and existing cells change and the changed nets are routed again on met1 to met4, with no cell added, removed, moved or resized"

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
built     = "$metal_dir/ir_sources.toml"
