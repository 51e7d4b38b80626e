# ==============================================================================
# eco_faults.tcl: bad inputs for the ECO round's guards
# ==============================================================================

# Sourced by eco.tcl after the repair when ECO_FAULT names one of the cases
# below. Each case breaks exactly one rule of the round, so that only its own
# guard should fail.

set fault $::env(ECO_FAULT)
set db    [ord::get_db]

proc fault_move {inst dx dy {orient ""}} {
    set status [$inst getPlacementStatus]
    set kept   [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    set old_orient [$inst getOrient]
    if {$orient eq ""} { set orient $old_orient }
    $inst setLocationOrient $orient
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    $inst setDoNotTouch $kept
    puts [format "eco: fault %s, %s moved by (%.3f, %.3f) um, orientation %s to %s" $::fault [$inst getName] \
        [expr {double($dx) / $::dbu}] [expr {double($dy) / $::dbu}] $old_orient [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Cells of each kind
# ------------------------------------------------------------------------------

# Ordinary cells are logic cells that the base flow placed and the round
# locked, away from the macros, clock gates and trunk.
set logic_cells {}
set macro_cells {}
set gate_cells  {}
set trunk_cells {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_cells $inst
    } elseif {[string match *dlclkp* [$master getName]]} {
        lappend gate_cells $inst
    } elseif {[string match clkroot* $name] || [string match clktrunk* $name]} {
        lappend trunk_cells $inst
    } elseif {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isDoNotTouch]
              && [$master getType] eq "CORE" && [dict exists $base_cells $name]} {
        lappend logic_cells $inst
    }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set site [[[lindex $gate_cells 0] getMaster] getSite]
set site_width [$site getWidth]

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

switch -- $fault {
    budget {
        # One more than the budget, each a load on the test enable's port net.
        set buffer [$db findMaster sky130_fd_sc_hd__buf_1]
        set net [[$block findBTerm test_mode] getNet]
        for {set index 0} {$index < $max_change + 1} {incr index} {
            set inst [odb::dbInst_create $block $buffer eco_fault_buffer_$index]
            [$inst findITerm A] connect $net
        }
        puts "eco: fault $fault, [expr {$max_change + 1}] buffers added on net [$net getName]"
    }
    move {
        # Twenty microns towards the middle of the core, so that it stays inside.
        set inst [lindex $logic_cells 0]
        lassign [$inst getLocation] x y
        set step [expr {round(20.0 * $dbu)}]
        fault_move $inst [expr {2 * $x < [$core xMin] + [$core xMax] ? $step : -$step}] 0
    }
    remove {
        set inst [lindex $logic_cells 1]
        set name [$inst getName]
        odb::dbInst_destroy $inst
        puts "eco: fault $fault, $name deleted"
    }
    macro {
        # Under the 15 um limit, so that only the macro guard sees it.
        fault_move [lindex $macro_cells 0] [expr {round(10.0 * $dbu)}] 0
    }
    macro_turn {
        set inst [lindex $macro_cells 0]
        fault_move $inst 0 0 [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
    }
    pin {
        # The first shape of the first block pin slides along its edge by 5 um.
        set bterm  [lindex [$block getBTerms] 0]
        set bpin   [lindex [$bterm getBPins] 0]
        set box    [lindex [$bpin getBoxes] 0]
        set layer  [$box getTechLayer]
        set shape  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set status [$bpin getPlacementStatus]
        set step   [expr {round(5.0 * $dbu)}]
        lassign $shape x0 y0 x1 y1
        if {$y0 == [$die yMin] || $y1 == [$die yMax]} {
            set shape [list [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1]
        } else {
            set shape [list $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$shape
        $bpin setPlacementStatus $status
        puts "eco: fault $fault, [$bterm getName] shape on [$layer getName] moved 5 um along its edge"
    }
    gate {
        fault_move [lindex $gate_cells 0] $site_width 0
    }
    trunk {
        fault_move [lindex $trunk_cells 0] $site_width 0
    }
    trunk_resize {
        set inst [lindex $trunk_cells 0]
        set old  [[$inst getMaster] getName]
        set size [expr {$old eq "sky130_fd_sc_hd__clkbuf_16" ? 8 : 16}]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
        $inst setDoNotTouch $kept
        puts "eco: fault $fault, [$inst getName] resized from $old to [[$inst getMaster] getName]"
    }
    default {
        error "eco: unknown fault case $fault"
    }
}
