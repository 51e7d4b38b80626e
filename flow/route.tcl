# ==============================================================================
# route.tcl: global route, repair, antennas, fill and detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 4_cts
set_propagated_clock [all_clocks]

set_placement_padding -masters $tie_cell -left 1 -right 1

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals and clocks stay on met1 to met4; met5 carries only the supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity is cut most on met1, where the rails and pin access crowd it, and
# least on met4, which the long nets across the band take.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

# Edges over the adjusted capacity that still have free tracks are accepted;
# detailed routing is judged on its own violations.
global_route -congestion_report_file [file join $build_dir congestion.rpt] -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_limits
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement

global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The SRAM pins carry gate area from the run-time LEF copies, so their nets are
# repaired like any other. The margin covers what detailed routing adds.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc [file join $build_dir 5_route_drc.rpt] -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The estimates of global routing left 469 pins over the 0.75 ns transition
# limit once the wires were extracted (repair and antenna buffers on long
# nets), so limits and timing are repaired again on wires extracted with the
# slow corner's rules, and the changed nets routed again.
# The limits are aimed 10% under the SDC's.
# The trunk's nets are open to this first repair, so that a span that
# routing made too slow for the limit gets a buffer before the balancing.
define_process_corner -ext_model_index 0 X
source $flow_dir/trunk.tcl
trunk_dont_touch 0
set_dont_touch [get_cells -quiet {clkroot* clktrunk*}]
repair_routed_timing -rounds 4 -more_rounds -setup_margin 0.05 -hold_margin 0.05 \
    -extract_args [list -ext_model_file [dict get $rc_rules ss_100C_1v60]] \
    -design_args {-slew_margin 10 -cap_margin 10}
trunk_dont_touch 1

# The branches are balanced here, on wires extracted with the slow corner's
# rules: three rounds, each padding every branch that ends over 0.22 ns
# before the latest sink at its head (clock.tcl), and routing the changed
# nets again. Padding aims 0.1 ns short of the latest, so that the latest
# branch, unpadded, stays the insertion delay; the trunk's cells (section
# 14) are open to this padding alone.
source $flow_dir/clock.tcl
trunk_dont_touch 0
unset_dont_touch [get_cells [lmap leaf [concat [clock_leaves clk_rx 0] [clock_leaves clk_tx 0] [clock_leaves clk_core 1]] { $leaf getName }]]
split_slow_spans [dict get $rc_rules ss_100C_1v60] [file join $build_dir 5_route_clock.spef] 0.68
pad_routed_clock_trees [dict get $rc_rules ss_100C_1v60] [file join $build_dir 5_route_clock.spef] 3 0.1
trunk_dont_touch 1

# The balanced clock networks are held through the last repair, which
# otherwise resized their cells after the balancing.
lassign [clock_network] clock_cells clock_nets
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
repair_routed_timing -rounds 2 -setup_margin 0.05 -hold_margin 0.05 \
    -extract_args [list -ext_model_file [dict get $rc_rules ss_100C_1v60]] \
    -design_args {-slew_margin 10 -cap_margin 10}
report_routed_spread [dict get $rc_rules ss_100C_1v60] [file join $build_dir 5_route_clock.spef]

# ------------------------------------------------------------------------------
# Hold delay cells
# ------------------------------------------------------------------------------

# The hold repair puts its delay cells on the driver's whole net, so a scan
# input that needs one slowed every functional load beside it by up to
# 1.2 ns at ss (run trace-1). A load whose hold slack exceeds the cell's
# delay at ss by 0.15 ns goes back to the cell's input, and a cell left
# without loads is removed; the changed nets are routed again. The slow
# corner's delay is the largest, so hold keeps at least that margin.
global_route -start_incremental
set moved 0
set changed {}
set emptied {}
foreach cell [get_cells -quiet hold*] {
    set name  [get_name $cell]
    set inst  [[ord::get_db_block] findInst $name]
    set from  [[$inst findITerm A] getNet]
    set to    [[$inst findITerm X] getNet]
    if {$from eq "NULL" || $to eq "NULL" || [llength [$to getBTerms]]} continue
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set kept 0
    foreach iterm [$to getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slack_min] - $delay > 0.15} {
            $iterm disconnect
            $iterm connect $from
            dict set changed [$from getName] $from
            dict set changed [$to getName] $to
            incr moved
        } else {
            incr kept
        }
    }
    if {!$kept} {
        lappend emptied $name
        dict set changed [$from getName] $from
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength $emptied]} { remove_buffers [get_cells $emptied] }
global_route -end_incremental
if {$moved} { detailed_route }
puts "route: $moved loads moved ahead of hold delay cells, [llength $emptied] cells left without loads removed"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap and fill cells go into the rows that are left, after the last repair;
# the placement is checked before they fill the tie cells' padding.
check_placement -verbose
filler_placement [concat {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3} [lreverse $fill_cells]]
global_connect
check_antennas -report_file [file join $build_dir 5_route_antenna.rpt]

save_stage 5_route
write_verilog [file join $build_dir 5_route.v]
