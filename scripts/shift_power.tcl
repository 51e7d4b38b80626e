# ==============================================================================
# shift_power.tcl: cell power and IR drop of a shift dump
# ==============================================================================

source [file join [file dirname [info script]] .. flow cells.tcl]

set database $::env(SHIFT_DB)
set spef     $::env(SHIFT_SPEF)
set activity $::env(SHIFT_ACTIVITY)
set scope    $::env(SHIFT_SCOPE)
set chains   $::env(SHIFT_CHAINS)
set sources  $::env(IR_SOURCES)
set out      $::env(SHIFT_OUT)
set corner   tt_025C_1v80
set period   40.0e-9

# Specification figures: supply and the power of each SRAM macro
set supply      1.8
set macro_watts 0.003

proc stop {text} {
    puts "shift_power: FAIL $text"
    exit 1
}

foreach file [list $database $spef $activity $chains $sources [dict get $corner_libs $corner] {*}$macro_libs] {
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
set_cut_resistance
read_spef $spef
set ::clock_tree_built 1

# The shift constraints give all three clocks the 40 ns of the dump, which
# sets the activity of every clock pin.
read_sdc $root_dir/constraints/alioth_anc_shift.sdc
set_propagated_clock [all_clocks]
puts "shift_power: read $database, parasitics $spef, shift constraints"

set block [ord::get_db_block]

# Drivers without parasitics are unconnected outputs and tie cells.
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} { stop "no parasitic annotation summary" }
puts "shift_power: $bare drivers without parasitics in $spef"

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The dump holds the nets of the flat netlist, so each net's signal is given
# to every pin on it.
read_vcd -nets -scope $scope -begin_time $::env(SHIFT_BEGIN) -end_time $::env(SHIFT_END) $activity
sta::redirect_string_begin
report_activity_annotation
set text [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)\s+unannotated\s+(\d+)} $text -> annotated unannotated]} {
    stop "no activity annotation summary for $activity under $scope"
}
puts "shift_power: ANNOTATION $annotated pins from the file, $unannotated without"
if {$unannotated > 0} { stop "$unannotated pins have no activity from $activity" }

# Output toggles of every chain cell, per shift cycle
set toggles {}
foreach cell [get_cells -filter "ref_name=~sky130_fd_sc_hd__sdf*" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ne "Q"} continue
        lassign [get_property $pin activity] density duty origin
        dict set toggles [get_full_name $cell] [list [expr {$density * $period}] $origin]
    }
}

set channel [open $chains]
set members {}
while {[gets $channel line] >= 0} {
    lassign $line chain name
    dict lappend members $chain $name
}
close $channel
dict for {chain names} $members {
    lassign {0 0.0 1e9 ""} from_file sum lowest lowest_at
    foreach name $names {
        if {![dict exists $toggles $name]} { stop "chain $chain cell $name is not a scan cell of $database" }
        lassign [dict get $toggles $name] rate origin
        if {$origin eq "vcd"} { incr from_file }
        set sum [expr {$sum + $rate}]
        if {$rate < $lowest} { lassign [list $rate $name] lowest lowest_at }
    }
    puts [format "shift_power: CHAIN %d cells %d from_file %d mean_rate %.4f min_rate %.4f at %s" \
        $chain [llength $names] $from_file [expr {$sum / [llength $names]}] $lowest $lowest_at]
}

# ------------------------------------------------------------------------------
# Power by class
# ------------------------------------------------------------------------------

# Groups of design_power, each as internal, switching, leakage and total
set groups [sta::design_power [sta::cmd_corner]]
set names {total sequential combinational clock macro pad}
foreach name $names values [lmap start {0 4 8 12 16 20} { lrange $groups $start [expr {$start + 3}] }] {
    dict set power $name $values
}
dict set power cells [lmap total [dict get $power total] macro [dict get $power macro] pad [dict get $power pad] {
    expr {$total - $macro - $pad}
}]
foreach name [list {*}$names cells] {
    lassign [dict get $power $name] internal switching leakage total
    puts [format "shift_power: POWER %-13s internal %.4f switching %.4f leakage %.6f total %.4f mW" $name \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}

# Units by instance name; clock tree, repair and port cells count as top.
set units {}
foreach cell [get_cells *] {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} continue
    set unit top
    regexp {^(u_[a-z_]+)} [get_full_name $cell] -> unit
    set watts [lindex [sta::instance_power $cell [sta::cmd_corner]] 3]
    if {[dict exists $units $unit]} { set watts [expr {$watts + [dict get $units $unit]}] }
    dict set units $unit $watts
}
foreach {unit watts} [lsort -stride 2 -index 1 -real -decreasing $units] {
    puts [format "shift_power: UNIT %-14s %9.4f mW" $unit [expr {1e3 * $watts}]]
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# The macros' typical-only Liberty power is replaced by the specification's
# figure, far above what a deselected macro draws.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
}
if {[llength $macros] != 9} { stop "[llength $macros] macro instances in $database, 9 expected" }
set cell_watts [lindex [dict get $power cells] 3]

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
    file delete $voltages
    analyze_power_grid -net $net_name -corner $corner -vsrc $vsrc -voltage_file $voltages
    if {![file exists $voltages]} { stop "the grid analysis of $net_name wrote no $voltages" }

    # Worst and mean drop over every cell and macro supply pin
    set channel [open $voltages]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { stop "unknown header in $voltages: $header" }
    lassign {0 0.0 -1.0} count sum worst
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { stop "unparsed line in $voltages: $line" }
        set drop [expr {abs($volts - [lindex $fields 5])}]
        set sum [expr {$sum + $drop}]
        incr count
        if {$drop > $worst} { set worst $drop; set worst_at $fields }
    }
    close $channel
    if {!$count} { stop "no pin voltages in $voltages" }

    set report [file join $out ir_$net_name.rpt]
    set channel [open $report w]
    puts $channel "Static IR drop of $net_name in scan shift on $database"
    puts $channel ""
    puts $channel [format "%-14s %s, %.2f V" corner $corner $supply]
    puts $channel [format "%-14s scan shift at 40 ns, %s from %s" activity $activity $::env(SHIFT_WINDOW)]
    puts $channel [format "%-14s %.3f mW standard cells, %d macros at %.1f mW each (the specification's figure)" \
        power [expr {1e3 * $cell_watts}] [llength $macros] [expr {1e3 * $macro_watts}]]
    puts $channel [format "%-14s %d points on met5 from %s, squares of %.2f um" sources [llength $widths] $sources \
        [tcl::mathfunc::min {*}$widths]]
    puts $channel [format "%-14s metal sheet resistance from the technology LEF, cuts %s ohm" resistance $cut_resistance]
    puts $channel [format "%-14s ideal sources at the feed points, no package or chip grid resistance" model]
    puts $channel ""
    puts $channel [format "%-14s %.2f mV (%.3f%% of %.1f V) at %s/%s (%s, %s um)" "worst drop" [expr {1e3 * $worst}] \
        [expr {100 * $worst / $supply}] $supply [lindex $worst_at 0] [lindex $worst_at 1] [lindex $worst_at 3] [lindex $worst_at 4]]
    puts $channel [format "%-14s %.2f mV over %d supply pins" "mean drop" [expr {1e3 * $sum / $count}] $count]
    close $channel
    puts [format "shift_power: DROP %s worst %.3f mV mean %.3f mV at %s/%s cells_mw %.3f macros_mw %.1f" $net_name \
        [expr {1e3 * $worst}] [expr {1e3 * $sum / $count}] [lindex $worst_at 0] [lindex $worst_at 1] \
        [expr {1e3 * $cell_watts}] [expr {1e3 * $macro_watts * [llength $macros]}]]
}
