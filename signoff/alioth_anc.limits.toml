# ==============================================================================
# alioth_anc.limits.toml: sign-off limits of the Alioth-ANC specification
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 37000                       # planned cells; the size check allows 1.5 times

[limits]
ir_drop_pct = 3                     # per rail, with 3 mW per SRAM macro

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"

[[corner]]
name = "tt_025C_1v80"

[[corner]]
name = "ff_n40C_1v95"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name           = ["clk_rx", "clk_tx"]
modes          = ["func"]
period_ns      = 13.468
uncertainty_ns = [0.05, 0.3367]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["rx_*"]
modes    = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name     = ["pgm_*"]
modes    = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name      = ["tx_*"]
modes     = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name       = ["cfg_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_plan_cycles"
max    = 16

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Die 2,932.04 x 2,205.92 um (core 2,911.80 x 2,184.16 um), the 4:3 outline at
# 46% utilization of the design as frozen.
[[goal]]
figure = "die_area_um2"
max    = 6468000
