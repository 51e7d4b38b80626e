# ==============================================================================
# alioth_anc_common.sdc: clocks, ports and exceptions of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period  [get_ports clk_core]
create_clock -name clk_rx   -period $video_period [get_ports clk_rx]
create_clock -name clk_tx   -period $video_period [get_ports clk_tx]

set_clock_uncertainty -setup $core_setup_uncertainty  [get_clocks clk_core]
set_clock_uncertainty -setup $video_setup_uncertainty [get_clocks {clk_rx clk_tx}]
set_clock_uncertainty -hold  $hold_uncertainty        [get_clocks {clk_core clk_rx clk_tx}]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Test mode is static in each mode: 0 in func, 1 in shift.
set_case_analysis $test_level [get_ports test_mode]

# Scan enable is held at 0 in func. In shift it is left free, so that its
# change is timed from the port to every load within the shift period. The
# shift mode then also times the capture paths into the scan flops' D pins at
# the 40 ns shift clock. The layout sets ::scan_enable_free to leave it free
# in func as well, for the hold repair of its paths.
set scan_enable [get_ports scan_en]
set scan_enable_free [expr {$test_level || ([info exists ::scan_enable_free] && $::scan_enable_free)}]
if {!$scan_enable_free} {
    # Held at 0 in func, so that no path starts at it.
    set_case_analysis 0 $scan_enable
}

# The tester holds every reset inactive while it shifts.
if {$test_level} {
    set_case_analysis 1 [get_ports {rst_core_n rst_rx_n rst_tx_n}]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set rx_outside   [at_mean_arrival clk_rx]
set tx_outside   [at_mean_arrival clk_tx]

# receive video, west
set rx_inputs [get_ports {rx_y[*] rx_c[*]}]
set_input_delay {*}$rx_outside -max $rx_input_max $rx_inputs
set_input_delay {*}$rx_outside -min 0.0           $rx_inputs

# program video, east
set pgm_inputs [get_ports {pgm_y[*] pgm_c[*]}]
set_input_delay {*}$tx_outside -max $pgm_input_max $pgm_inputs
set_input_delay {*}$tx_outside -min 0.0            $pgm_inputs

# transmit video, east
set tx_outputs [get_ports {tx_y[*] tx_c[*]}]
set_output_delay {*}$tx_outside -max $tx_output_max $tx_outputs
set_output_delay {*}$tx_outside -min 0.0            $tx_outputs

# configuration link, south
set cfg_inputs  [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay  {*}$core_outside -max $cfg_delay_max $cfg_inputs
set_input_delay  {*}$core_outside -min 0.0            $cfg_inputs
set_output_delay {*}$core_outside -max $cfg_delay_max $cfg_outputs
set_output_delay {*}$core_outside -min 0.0            $cfg_outputs

# test mode, north
set test_inputs [get_ports test_mode]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0                                 $test_inputs

# scan enable, north: one delay on each clock, so that the scan flops of each
# domain and the macro chip selects are timed against their own clock
set add_delay {}
foreach {outside enable_period} [list $core_outside $core_period $rx_outside $video_period $tx_outside $video_period] {
    set_input_delay {*}$outside -max [expr {$scan_share * $enable_period}] {*}$add_delay $scan_enable
    set_input_delay {*}$outside -min 0.0 -add_delay                                   $scan_enable
    set add_delay -add_delay
}

# scan chains, north: 0 to 5 shift on clk_core, 6 on clk_rx, 7 on clk_tx
foreach chain {0 1 2 3 4 5 6 7} {
    switch $chain {
        6       { set outside $rx_outside;   set chain_period $video_period }
        7       { set outside $tx_outside;   set chain_period $video_period }
        default { set outside $core_outside; set chain_period $core_period }
    }
    set scan_delay [expr {$scan_share * $chain_period}]
    set_input_delay  {*}$outside -max $scan_delay [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0.0         [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0         [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset gets a zero delay on its own clock, so that every path from it has
# a start the timer can bound, while its exceptions below keep it asynchronous.
foreach {reset outside clock} [list rst_core_n $core_outside clk_core  rst_rx_n $rx_outside clk_rx  rst_tx_n $tx_outside clk_tx] {
    set_input_delay {*}$outside -max $reset_input_max [get_ports $reset]
    set_input_delay {*}$outside -min 0.0              [get_ports $reset]
    set reset_bound [get_property [get_clocks $clock] period]
    # Asserted asynchronously and released through a synchronizer in every
    # domain that it reaches, so the port is only held to reach each flop
    # within one period of its own clock.
    set_max_delay -ignore_clock_latency -from [get_ports $reset] $reset_bound
    # Release is resynchronized wherever it is used, so no removal or hold check applies.
    set_false_path -hold -from [get_ports $reset]
}

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing ends in a two-stage
# synchronizer or in a FIFO word that a synchronized Gray pointer releases.
# Clock groups are not used, since they would drop these bounds.
foreach {launch capture} {clk_rx clk_core  clk_core clk_rx  clk_core clk_tx  clk_tx clk_core} {
    set launch_period  [get_property [get_clocks $launch] period]
    set capture_period [get_property [get_clocks $capture] period]
    set crossing_bound [expr {min($launch_period, $capture_period)}]
    # Held to the shorter period, so that the Gray pointer bits and the words
    # that they release arrive within one cycle of either clock.
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $crossing_bound
    # Captured by a synchronizer or held stable by the pointer, so no hold check applies.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# clk_rx and clk_tx meet only at scan_en, which carries a delay on each clock
# while each load takes it on its own clock. Between the two its change is
# bounded like a crossing and has no hold check, as it has with clk_core
# above. The clocks are named rather than the port, because the timer's path
# search finds no path through a start port once arrivals are computed.
foreach {launch capture} {clk_rx clk_tx  clk_tx clk_rx} {
    set scan_enable_bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
    # Scan enable settles within the shorter period from either clock's edge.
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $scan_enable_bound
    # Each load takes scan enable on its own clock, so no hold check applies.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM models are typical only, so their delays carry 10% at every corner.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The SRAM address and mask pins ask 0.04 ns, which no cell meets at the slow
# corner. Sign-off holds them to this design limit instead, since a limit can
# be set only on the design, ports and clocks. The layout drives them to
# 0.07 ns through its run-time view of the macros. The limit is half the
# cells' own 1.5 ns: it is the only one the macros' pins get, and it keeps
# every edge inside the part of the Liberty tables that the cells' timing
# and power were characterized densely (0.63 ns and below in their index).
# It costs the slew repair's buffers on the long nets of the band (6,677 of
# the 57,561 placed cells in run signoff-6).
set_max_transition 0.75 [current_design]
