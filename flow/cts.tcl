# ==============================================================================
# cts.tcl: clock trees, timing repair and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

set_placement_padding -masters $tie_cell -left 1 -right 1

# The root gates were set at the clock entry, and the unit guides removed,
# at the placement stage (detail.tcl).
set root_gates {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_[a-z_]+\.u_cg\.u_cell$} $name]} { lappend root_gates $inst }
}
if {[llength $root_gates] != 12 || [llength [$block getRegions]]} { error "cts: root gates or guides not as the placement stage left them" }

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Skew is bounded well under the specification's 0.6 ns, leaving room for
# routing and the other corners. The enable registers on the free branch are
# ordinary sinks, balanced against the gated branches. Only the two strongest
# clock buffers are used and the slew aim is 0.2 ns at the slow corner, which
# keeps register clock pins under 150 ps at the typical corner with the
# fewest levels. A sink slew aim or weaker buffers added a nanosecond of
# insertion delay.
set clock_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set_cts_config -buf_list $clock_cells -root_buf sky130_fd_sc_hd__clkbuf_16

estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.25 -max_slew 0.2 -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement

# The builder leaves the gated branches up to 1.2 ns apart; early branches
# are padded at their heads (clock.tcl) at the slow corner.
source $flow_dir/clock.tcl
pad_clock_trees ss_100C_1v60 3

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_limits
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement

# Hold is repaired at the slow and fast corners with scan_en free, so shift
# paths into the scan inputs are repaired with the functional ones.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

save_stage 4_cts
write_verilog [file join $build_dir 4_cts.v]

report_clock_skew -digits 3
foreach corner $corners {
    puts [format "cts: %-14s setup %7.3f ns   hold %7.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
