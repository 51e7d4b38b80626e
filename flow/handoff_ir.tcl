# ==============================================================================
# handoff_ir.tcl: static IR drop of VPWR and VGND
# ==============================================================================

# STAGE_DIR, HANDOFF and IR_SOURCES (the feed points of scripts/ir_sources.py)
# from the environment, and ACTIVITY, an activity file of the workload run,
# where there is one. Reads the typical corner's SPEF from the hand-off folder.

source [file join [file dirname [info script]] cells.tcl]

set stage_dir $::env(STAGE_DIR)
set out       $::env(HANDOFF)
set sources   $::env(IR_SOURCES)
set activity  [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : ""}]
set scope     power_trace/bench/dut
set corner    tt_025C_1v80
set top       alioth_anc

# Specification figures: supply, drop limit and the power of each SRAM macro
set supply      1.8
set limit_share 0.03
set macro_watts 0.003

# Cut resistances in ohms from the extraction section of sky130A's Magic
# technology file. The technology LEF has none, so the solver would guess
# them from the cut sizes.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc stop {text} {
    puts "handoff_ir: FAIL $text"
    exit 1
}

set database [file join $stage_dir 6_final.odb]
set spef     [file join $out ${top}_$corner.spef]
foreach file [list $database $spef $sources [dict get $corner_libs $corner] {*}$macro_libs] {
    if {![file exists $file]} { stop "no file $file" }
}
if {[file mtime $spef] < [file mtime $database]} { stop "$spef is older than $database" }

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

define_corners $corner
read_liberty [dict get $corner_libs $corner]
foreach liberty $macro_libs { read_liberty $liberty }
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $root_dir/constraints/alioth_anc_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
dict for {layer ohms} $cut_ohms { [$tech findLayer $layer] setResistance $ohms }

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

if {$activity ne "" && [file exists $activity]} {
    read_saif -scope $scope $activity
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {saif\s+(\d+)\s+unannotated\s+(\d+)} $annotation -> annotated unannotated]} {
        stop "no annotation summary for $activity"
    }
    set activity_text "workload run of the testbench on this netlist, $activity ($annotated pins from the file, $unannotated without)"
} else {
    set_power_activity -input -activity 0.1 -duty 0.5
    set activity_text "no workload activity file, so the default of 0.1 transitions a clock period at every input, propagated"
}

# The macros' typical-only Liberty power is replaced by the specification's figure.
set macros {}
set macro_computed 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend macros $name
    set macro_computed [expr {$macro_computed + [lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3]}]
    set_pdnsim_inst_power -inst $name -power $macro_watts
}
if {![llength $macros]} { stop "no macro instances in $database" }
set total [lindex [sta::design_power [sta::cmd_corner]] 3]
set cell_watts [expr {$total - $macro_computed}]

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Each feed point becomes a square source as wide as the strap under it.
proc strap_width {net layer x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                return [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
            }
        }
    }
    return 0
}

set channel [open $sources]
set text [read $channel]
close $channel
foreach net_name {VPWR VGND} {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\\\]\\n" $text -> list]} { stop "no sources of $net_name in $sources" }
    set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list]
    if {![llength $points]} { stop "no feed points of $net_name in $sources" }
    dict set feed $net_name $points
}

# ------------------------------------------------------------------------------
# Drop of each rail
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VPWR -voltage $supply
set_pdnsim_net_voltage -net VGND -voltage 0.0

foreach net_name {VPWR VGND} {
    set net   [$block findNet $net_name]
    set volts [expr {$net_name eq "VPWR" ? $supply : 0.0}]
    set vsrc  [file join $out ir_$net_name.vsrc]
    set channel [open $vsrc w]
    set widths {}
    foreach {-> layer x y} [dict get $feed $net_name] {
        set width [strap_width $net $layer $x $y]
        if {$width <= 0} { stop "feed point ($x, $y) of $net_name lies on no $layer strap" }
        lappend widths $width
        puts $channel "$x, $y, $width, $volts"
    }
    close $channel

    set voltages [file join $out ir_$net_name.csv]
    analyze_power_grid -net $net_name -corner $corner -vsrc $vsrc -voltage_file $voltages

    # Worst and mean drop from the voltage of every cell and macro supply pin
    set channel [open $voltages]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { stop "unknown header in $voltages: $header" }
    set count 0
    set sum 0.0
    set worst -1.0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { stop "unparsed line in $voltages: $line" }
        set drop [expr {abs($volts - [lindex $fields 5])}]
        set sum [expr {$sum + $drop}]
        incr count
        if {$drop > $worst} { set worst $drop; set worst_at $fields }
    }
    close $channel
    if {!$count} { stop "no pin voltages in $voltages" }

    set report [file join $out ir_$net_name.rpt]
    set channel [open $report w]
    puts $channel "Static IR drop of $net_name on $database"
    puts $channel ""
    puts $channel [format "%-14s %s, %.2f V" corner $corner $supply]
    puts $channel [format "%-14s %s" activity $activity_text]
    puts $channel [format "%-14s %.3f mW standard cells at this activity, %d macros at %.1f mW each (the specification's figure)" \
        power [expr {1e3 * $cell_watts}] [llength $macros] [expr {1e3 * $macro_watts}]]
    puts $channel [format "%-14s %d points on met5, 1 um inside the west and east strap ends, squares of %.2f um, from %s" \
        sources [llength $widths] [tcl::mathfunc::min {*}$widths] $sources]
    puts $channel [format "%-14s metal sheet resistance from the technology LEF, cuts %s ohm" resistance $cut_ohms]
    puts $channel [format "%-14s ideal sources at the feed points, no package or chip grid resistance" model]
    puts $channel ""
    puts $channel [format "%-14s %.2f mV (%.3f%% of %.1f V) at %s/%s (%s, %s um)" "worst drop" [expr {1e3 * $worst}] \
        [expr {100 * $worst / $supply}] $supply [lindex $worst_at 0] [lindex $worst_at 1] [lindex $worst_at 3] [lindex $worst_at 4]]
    puts $channel [format "%-14s %.2f mV over %d supply pins" "mean drop" [expr {1e3 * $sum / $count}] $count]
    puts $channel [format "%-14s %.1f mV (%.0f%% of %.1f V), the specification's" limit [expr {1e3 * $limit_share * $supply}] \
        [expr {100 * $limit_share}] $supply]
    close $channel
    puts [format "handoff_ir: %s worst drop %.2f mV (%.3f%%) in %s" $net_name [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $report]
}
