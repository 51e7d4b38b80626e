# ==============================================================================
# metal_faults.tcl: bad inputs for the metal stage's guards
# ==============================================================================

# Sourced by metal.tcl after routing when METAL_FAULT names one of the cases
# below. Each case breaks one rule of the stage.

set fault  $::env(METAL_FAULT)
set victim ""
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2_b [$inst getName]]} { set victim $inst; break }
}
if {$victim eq ""} { error "metal: fault $fault found no spare to spoil" }
$victim setDoNotTouch 0

switch -- $fault {
    move {
        lassign [$victim getLocation] x y
        $victim setPlacementStatus PLACED
        $victim setLocation [expr {$x + 460}] $y
        $victim setPlacementStatus FIRM
    }
    resize {
        $victim swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_1]
    }
    met5 {
        # A short met5 segment on a changed net, as a router free to use met5 would leave
        set net    [$block findNet eco_unmatched_pass_far]
        set wire   [$net getWire]
        set layer  [[ord::get_db_tech] findLayer met5]
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
        lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + 3200}] $y
        $encoder end
    }
    default {
        error "metal: no fault case $fault"
    }
}
puts "metal: fault $fault on [$victim getName]"
