# ==============================================================================
# scan_enable_report.tcl: scan_en tree, insertion and slack in shift
# ==============================================================================

source [file join [file dirname [info script]] .. flow cells.tcl]

set database [expr {[info exists ::env(SCAN_ENABLE_DB)] ? $::env(SCAN_ENABLE_DB) : "build/flow/6_final.odb"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/alioth_anc/parasitics"}]
set sdc_file $root_dir/constraints/alioth_anc_shift.sdc
set spef     [file join $spef_dir $corner.spef]

proc stop {text} {
    puts "scan_enable_report: FAIL $::corner $text"
    exit 1
}

foreach file [list $database $spef $sdc_file [dict get $corner_libs $corner] {*}$macro_libs] {
    if {![file exists $file]} { stop "no file $file" }
}
if {[file mtime $spef] < [file mtime $database]} { stop "$spef is older than $database" }

# ------------------------------------------------------------------------------
# Design, parasitics and shift constraints
# ------------------------------------------------------------------------------

define_corners $corner
read_liberty [dict get $corner_libs $corner]
foreach liberty $macro_libs { read_liberty $liberty }
read_db $database
set_cut_resistance
read_spef $spef

# Port budgets count from the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "scan_enable_report: $corner read $database, $spef and [file tail $sdc_file]"

# ------------------------------------------------------------------------------
# Tree and loads
# ------------------------------------------------------------------------------

# Buffers, inverters and delay cells belong to the tree; every other input
# pin that the tree reaches is a load, antenna diodes aside.
set tree_cells {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)}
set diodes     {^sky130_fd_sc_hd__diode}

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
if {$port_net eq "NULL"} { stop "scan_en has no net" }

set tree {}
set loads {}
set depth 0
set level [list $port_net]
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[regexp $diodes [[$inst getMaster] getName]]} {
                continue
            } elseif {[regexp $tree_cells [[$inst getMaster] getName]]} {
                lappend tree $name
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            } else {
                lappend loads $name
            }
        }
    }
    if {[llength $next]} { incr depth }
    set level $next
}
if {![llength $loads]} { stop "scan_en reaches no load" }

# Domain of each register, from the clock that reaches its clock pin
set domain {}
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock] { dict set domain [get_full_name $register] [get_name $clock] }
}

# Whether the cell's output reaches a macro's csb0 or csb1 pin, directly or
# through repair buffers
proc drives_chip_select {inst} {
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach sink [[$output getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                set master [[$sink getInst] getMaster]
                if {[$master isBlock] && [regexp {^csb[01]$} [[$sink getMTerm] getName]]} { return 1 }
                if {[regexp $::tree_cells [$master getName]]} { lappend pending [$sink getInst] }
            }
        }
    }
    return 0
}

# Scan flop SCE pins by domain, gates whose output reaches a macro chip
# select, and anything else
set groups {}
set others {}
foreach name $loads {
    set inst [$block findInst [file dirname $name]]
    set master [[$inst getMaster] getName]
    if {[string match */SCE $name] && [string match *sdf* $master]} {
        set register [file dirname [get_property [get_pins $name] full_name]]
        if {![dict exists $domain $register]} { stop "$name takes no clock of the SDC" }
        dict lappend groups "SCE [dict get $domain $register]" $name
        continue
    }
    if {[drives_chip_select $inst]} {
        dict lappend groups "macro csb" $name
    } else {
        lappend others $name
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc number {pin property} {
    set value [get_property [get_pins $pin] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} { stop "$pin has no $property ($value)" }
    return $value
}

# Arrivals at the port hold its delays on each clock; the tree's delay is
# the same on every clock, so the difference is the insertion from the pin.
set port [get_ports scan_en]
set port_late  [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
set port_early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
set period [get_property [lindex [all_clocks] 0] period]

set worst_slew {0.0 none}
foreach name [concat $tree $loads] {
    set slew [number $name slew_max]
    if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $name] }
}

proc report {text} { puts "scan_enable_report: $text" }
proc full_name {pin} { get_property [get_pins $pin] full_name }

report [format "%-14s %6s %9s %9s %8s %9s %9s  %s" loads count "early ns" "late ns" "slew ns" "setup ns" "hold ns" "worst setup, worst hold"]
set latest {0.0 none}
foreach group [list "SCE clk_core" "SCE clk_rx" "SCE clk_tx" "macro csb"] {
    if {![dict exists $groups $group]} {
        report [format "%-14s %6d %9s %9s %8s %9s %9s" $group 0 - - - - -]
        continue
    }
    set early 1e9
    set late -1e9
    set slew 0.0
    set setup {1e9 none}
    set hold {1e9 none}
    foreach name [dict get $groups $group] {
        set early [expr {min($early, [number $name arrival_min_rise] - $port_early, [number $name arrival_min_fall] - $port_early)}]
        set arrival [expr {max([number $name arrival_max_rise], [number $name arrival_max_fall]) - $port_late}]
        if {$arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
        set late [expr {max($late, $arrival)}]
        set slew [expr {max($slew, [number $name slew_max])}]
        set slack [number $name slack_max]
        if {$slack < [lindex $setup 0]} { set setup [list $slack $name] }
        set slack [number $name slack_min]
        if {$slack < [lindex $hold 0]} { set hold [list $slack $name] }
    }
    report [format "%-14s %6d %9.3f %9.3f %8.3f %9.3f %9.3f  %s, %s" $group [llength [dict get $groups $group]] \
        $early $late $slew [lindex $setup 0] [lindex $hold 0] [full_name [lindex $setup 1]] [full_name [lindex $hold 1]]]
}
if {[lindex $latest 1] eq "none"} { stop "no load in a timed group" }

report [format "%s tree of %d cells in %d levels, %d loads, %d of them not a scan flop or a chip select OR gate" \
    $corner [llength $tree] $depth [llength $loads] [llength $others]]
foreach name [lrange $others 0 9] { report "    other load [full_name $name]" }
report [format "%s worst transition %.3f ns at %s" $corner [lindex $worst_slew 0] [full_name [lindex $worst_slew 1]]]
report [format "%s settled %.3f ns after the port at %s, %.3f ns inside the %.1f ns shift period" \
    $corner [lindex $latest 0] [full_name [lindex $latest 1]] [expr {$period - [lindex $latest 0]}] $period]
report "PASS $corner figures complete"
