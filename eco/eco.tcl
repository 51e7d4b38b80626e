# ==============================================================================
# eco.tcl: timing ECO round of the 12.0 ns revision on the routed base database
# ==============================================================================

# BUILD_DIR=build/eco CORE_PERIOD=12.0, run from the project's root. Reads the
# base revision's final database, repairs setup, hold and limits at the ECO
# period on extracted wires with every base cell held in place, and saves the
# ECO revision's final database. The round fails if it moves a base cell by
# more than 15 um, removes one, or adds and resizes more than 1,500
# instances in all, as the specification's section on the ECO revision
# allows.

source [file join [file dirname [info script]] .. flow setup.tcl]

set base_db    [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/flow/6_final.odb"}]
set max_change 1500
set max_move   15.0

if {![info exists ::env(CORE_PERIOD)] || $::env(CORE_PERIOD) != 12.0} {
    error "eco: CORE_PERIOD must be 12.0 for the ECO revision"
}

set ::clock_tree_built 1
read_db $base_db
set_wire_parasitics
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Base cells
# ------------------------------------------------------------------------------

# Fill and decap cells (named FILLER_ by the route stage) are taken out to
# give the repair room and put back at the end; all other cells are locked
# where the base placed them.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco: $fillers fill and decap cells taken out"
set base_cells [dict create]
set base_status [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
puts "eco: [dict size $base_cells] base cells read from $base_db, clk_core at $::env(CORE_PERIOD) ns"

# No placement padding here: the locked base cells keep the places and
# neighbours that the base flow gave them.
foreach corner $corners {
    puts [format "eco: before %-14s setup %7.3f ns   hold %7.3f ns (placement estimates)" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
repair_routed_timing -rounds 4 -more_rounds -setup_margin 0.1 -hold_margin 0.05 \
    -extract_args [list -ext_model_file [dict get $rc_rules ss_100C_1v60]] \
    -design_args {-slew_margin 10 -cap_margin 10}

# ------------------------------------------------------------------------------
# Changes against the base
# ------------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set far {}
set seen [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { incr added; continue }
    dict set seen $name 1
    lassign [dict get $base_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    lassign [$inst getLocation] nx ny
    set distance [expr {double(abs($nx - $x) + abs($ny - $y)) / $dbu}]
    if {$distance > 0} { incr moved }
    if {$distance > $max_move} { lappend far [format "%s %.1f um" $name $distance] }
    $inst setPlacementStatus [dict get $base_status $name]
}
set removed [expr {[dict size $base_cells] - [dict size $seen]}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

filler_placement [concat {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3} [lreverse $fill_cells]]
global_connect
check_antennas -report_file [file join $build_dir 6_final_antenna.rpt]

save_stage 6_final
write_verilog [file join $build_dir 6_final.v]

if {$added + $resized > $max_change} { error "eco: [expr {$added + $resized}] cells added or resized, over $max_change" }
if {[llength $far]} { error "eco: [llength $far] cells moved over $max_move um, first [lindex $far 0]" }
if {$removed} { error "eco: $removed base cells removed" }
puts "eco: PASS, [expr {$added + $resized}] of $max_change changes, no cell moved over $max_move um"
