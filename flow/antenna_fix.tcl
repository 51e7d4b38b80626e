# ==============================================================================
# antenna_fix.tcl: diodes on the pins that the antenna check lists
# ==============================================================================

# ANTENNA_LIST from the environment: the net and pin pairs written by
# antenna_check.tcl. Each listed cell pin gets a diode beside its cell and
# each macro pin a buffer beside it, the net loses its wires, and the changed
# nets are routed again. The routed stage
# is saved under its own name again.

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 5_route
set_propagated_clock [all_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1

set block  [ord::get_db_block]
set db     [ord::get_db]
set diode  [$db findMaster sky130_fd_sc_hd__diode_2]

set channel [open $::env(ANTENNA_LIST) r]
set pairs [split [string trim [read $channel]] \n]
close $channel

# The fill cells make room for the diodes and go back in afterwards.
remove_fillers
global_route -start_incremental
set count 0
set buffers 0
foreach pair $pairs {
    if {[string trim $pair] eq ""} continue
    lassign $pair net_name pin_name
    set net  [$block findNet $net_name]
    set inst [$block findInst [file dirname $pin_name]]
    if {$net eq "NULL" || $inst eq "NULL"} { error "antenna_fix: $net_name or $pin_name not found" }
    # The diode goes beside the pin itself: at a macro's origin it left the
    # pin's own wire unprotected.
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL"} { error "antenna_fix: pin $pin_name not found" }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[[$inst getMaster] isBlock]} {
        # A macro pin gets a buffer of its own beside it instead: a diode
        # left a pin whose net also ran 230 um to a scan input over the
        # limit, since the macro's gate area is so small.
        set um [$block getDefUnits]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin_name] \
            -buffer_name antenna_buf -net_name antenna_buf -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]]
        incr buffers
    } else {
        set cell [odb::dbInst_create $block $diode antenna_fix_$count]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm DIODE] connect $net
        incr count
    }
}
detailed_placement
global_route -end_incremental
filler_placement [concat {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3} [lreverse $fill_cells]]
global_connect
detailed_route -output_drc [file join $build_dir 5_route_drc.rpt] -verbose 1
puts "antenna_fix: $count diodes and $buffers macro pin buffers added"

save_stage 5_route
write_verilog [file join $build_dir 5_route.v]
