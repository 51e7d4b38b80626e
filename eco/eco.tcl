# ==============================================================================
# eco.tcl: timing ECO round of the 12.0 ns revision on the routed base database
# ==============================================================================

# BUILD_DIR=build/eco CORE_PERIOD=12.0, run from the project's root. Reads the
# base revision's final database, repairs setup, hold and limits at the ECO
# period on extracted wires with every base cell held in place, and saves the
# ECO revision's final database. The round fails if it moves a base cell by
# more than 15 um, removes one, or adds and resizes more than 1,500
# instances in all, as the specification's section on the ECO revision
# allows. It also fails if a macro, a block pin, a clock gate or a clock
# trunk cell moves at all, or if one of those cells is resized.

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]

set base_db    [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/flow/6_final.odb"}]
set max_change 1500
set max_move   15.0

if {![info exists ::env(CORE_PERIOD)] || $::env(CORE_PERIOD) != 12.0} {
    error "eco: CORE_PERIOD must be 12.0 for the ECO revision"
}

set ::clock_tree_built 1
read_db $base_db
set_cut_resistance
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
set held_kind [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    dict set base_cells $name [list $master $x $y [$inst getOrient]]
    dict set base_status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    if {[[$inst getMaster] isBlock]} {
        dict set held_kind $name macro
    } elseif {[string match *dlclkp* $master]} {
        dict set held_kind $name gate
    } elseif {[string match clkroot* $name] || [string match clktrunk* $name]} {
        dict set held_kind $name trunk
    }
}
puts "eco: [dict size $base_cells] base cells read from $base_db, clk_core at $::env(CORE_PERIOD) ns"

# Block pins are compared shape by shape, layer and box in database units.
proc pin_shapes {block} {
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
}

set base_pins [pin_shapes $block]
lassign [lmap kind {macro gate trunk} { dict size [dict filter $held_kind value $kind] }] macros gates trunks
puts "eco: $macros macros, $gates clock gates, $trunks clock trunk cells and [dict size $base_pins] block pins held in place"

# No placement padding here: the locked base cells keep the places and
# neighbours that the base flow gave them.
foreach corner $corners {
    puts [format "eco: before %-14s setup %7.3f ns   hold %7.3f ns (placement estimates)" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Setup is repaired to 0.25 ns at 12.0 ns, so that sign-off, which can read
# single paths up to 0.05 ns worse, keeps the revision's 0.2 ns goal. The
# base's size recovery leaves about 0.15 ns there.
define_process_corner -ext_model_index 0 X
repair_routed_timing -rounds 4 -more_rounds -setup_margin 0.25 -hold_margin 0.05 \
    -extract_args [list -ext_model_file [dict get $rc_rules ss_100C_1v60]] \
    -design_args {-slew_margin 10 -cap_margin 10}

# ------------------------------------------------------------------------------
# Fault injection
# ------------------------------------------------------------------------------

# ECO_FAULT names a case of eco_faults.tcl, which spoils the repaired database
# on purpose so that the guard test (eco/guard_test.sh) sees each guard fail.
# A normal round leaves it unset.
if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) ne ""} {
    source [file join $eco_dir eco_faults.tcl]
}

# ------------------------------------------------------------------------------
# Changes against the base
# ------------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set far {}
set held_changes [dict create macro {} gate {} trunk {}]
set seen [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { incr added; continue }
    dict set seen $name 1
    lassign [dict get $base_cells $name] master x y orient
    set new_master [[$inst getMaster] getName]
    if {$new_master ne $master} { incr resized }
    lassign [$inst getLocation] nx ny
    set distance [expr {double(abs($nx - $x) + abs($ny - $y)) / $dbu}]
    if {$distance > 0} { incr moved }
    if {$distance > $max_move} { lappend far [format "%s %.1f um" $name $distance] }
    if {[dict exists $held_kind $name]} {
        set change {}
        if {$distance > 0} { lappend change [format "moved %.3f um" $distance] }
        if {[$inst getOrient] ne $orient} { lappend change "turned $orient to [$inst getOrient]" }
        if {$new_master ne $master} { lappend change "resized $master to $new_master" }
        if {[llength $change]} { dict lappend held_changes [dict get $held_kind $name] "$name ([join $change {, }])" }
    }
    $inst setPlacementStatus [dict get $base_status $name]
}
set lost [lmap name [dict keys $base_cells] { if {[dict exists $seen $name]} continue; set name }]
set removed [llength $lost]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

set pins_changed {}
set pins [pin_shapes $block]
foreach name [lsort -unique [concat [dict keys $base_pins] [dict keys $pins]]] {
    if {![dict exists $pins $name] || ![dict exists $base_pins $name] || [dict get $pins $name] ne [dict get $base_pins $name]} {
        lappend pins_changed $name
    }
}

# ------------------------------------------------------------------------------
# Guards
# ------------------------------------------------------------------------------

set failures 0
proc guard_fail {message} {
    puts "eco: FAIL $message"
    incr ::failures
}

# A round that changes nothing would write the base's own database, which
# sign-off's frozen check does not take as a revision of it (trial idle-5).
if {$added + $resized == 0} {
    guard_fail "no cell added or resized, the database would be the base's own"
}
if {$added + $resized > $max_change} {
    guard_fail "[expr {$added + $resized}] cells added or resized, over $max_change"
}
if {[llength $far]} {
    guard_fail "[llength $far] cells moved over $max_move um, first [lindex $far 0]"
}
if {$removed} {
    guard_fail "$removed base cells removed, first [lindex $lost 0]"
}
set macro_changes [dict get $held_changes macro]
if {[llength $macro_changes]} {
    guard_fail "[llength $macro_changes] macros moved, turned or resized, first [lindex $macro_changes 0]"
}
if {[llength $pins_changed]} {
    guard_fail "[llength $pins_changed] block pins moved, first [lindex $pins_changed 0]"
}
set gate_changes [dict get $held_changes gate]
if {[llength $gate_changes]} {
    guard_fail "[llength $gate_changes] clock gates moved or resized, first [lindex $gate_changes 0]"
}
set trunk_changes [dict get $held_changes trunk]
if {[llength $trunk_changes]} {
    guard_fail "[llength $trunk_changes] clock trunk cells moved or resized, first [lindex $trunk_changes 0]"
}

# A failing round saves no database, so that make runs it again rather than
# taking a stale result as current.
if {$failures} { error "eco: $failures guards failed" }

# ------------------------------------------------------------------------------
# Fill and final database
# ------------------------------------------------------------------------------

filler_placement [concat {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3} [lreverse $fill_cells]]
global_connect
check_antennas -report_file [file join $build_dir 6_final_antenna.rpt]

save_stage 6_final
write_verilog [file join $build_dir 6_final.v]

puts "eco: PASS, [expr {$added + $resized}] of $max_change changes, no cell moved over $max_move um"
