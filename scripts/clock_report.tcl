# ==============================================================================
# clock_report.tcl: clock insertion delay, skew and slew per domain
# ==============================================================================

source [file join [file dirname [info script]] .. flow cells.tcl]

set database  [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/6_final.odb"}]
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef_dir  [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/alioth_anc/parasitics"}]
set out_dir   [expr {[info exists ::env(CLOCK_BUILD)] ? $::env(CLOCK_BUILD) : "build/scripts/clock_report"}]
set sdc_file  [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root_dir/constraints/alioth_anc_$mode.sdc"}]
file mkdir $out_dir

# Specification limits in ns
set insertion_limit {clk_core 3.5}
set skew_limit      0.6

set rc_rules [dict create \
    ss_100C_1v60 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

proc stop {text} {
    puts "clock_report: FAIL $::mode_corner $text"
    exit 1
}
set mode_corner "$mode/$corner"

foreach file [list $database $sdc_file [dict get $corner_libs $corner] {*}$macro_libs] {
    if {![file exists $file]} { stop "no file $file" }
}

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------

define_corners $corner
read_liberty [dict get $corner_libs $corner]
foreach liberty $macro_libs { read_liberty $liberty }

if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set_cut_resistance
set block [ord::get_db_block]
puts "clock_report: $mode_corner read $database, [llength [$block getInsts]] instances"

# The SDC's tighter limits on clock paths are recorded as they are read.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        set value [lsearch -inline -regexp $args {^[0-9.]+$}]
        foreach clock [lindex $args end] { dict set ::clock_slew_limits [get_name $clock] $value }
    }
    sdc_set_max_transition {*}$args
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "clock_report: $mode_corner read $sdc_file"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set spef [file join $spef_dir $corner.spef]
if {$routed && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef $spef
    puts "clock_report: $mode_corner parasitics read from $spef"
} elseif {$routed} {
    # Read back through SPEF, as sign-off does: the session's own extracted
    # network gave long clock wires half their delay.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    set spef [file join $out_dir $corner.spef]
    write_spef $spef
    read_spef $spef
    puts "clock_report: $mode_corner parasitics extracted with [file tail [dict get $rc_rules $corner]], through $spef"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "clock_report: $mode_corner not routed, parasitics estimated from placement with the platform's layer RC"
}

# ------------------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------------------

# Walks each clock from its port through buffers, inverters, clock gates and
# muxes. Register clock pins and macro clk0 and clk1 pins are sinks; every
# other pin that the clock reaches belongs to the tree.
proc walk_clock {port} {
    set sinks {}
    set tree {}
    set seen {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend tree $pin
            } elseif {[$master isBlock]} {
                if {[regexp {^clk[01]$} [[$iterm getMTerm] getName]]} { lappend sinks $pin } else { lappend ::stray $pin }
            } elseif {[$inst findITerm CLK] ne "NULL" && ![string match *dlclkp* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $pin } else { lappend ::stray $pin }
            } else {
                lappend tree $pin
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return [list $sinks $tree]
}

set stray {}
set failures {}
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { stop "clock $name has [llength $sources] sources" }
    lappend clocks $name [get_name [lindex $sources 0]]
}

puts ""
puts [format "%-10s %-24s %6s %6s %6s %8s %8s %8s %8s  %s" clock mode/corner sinks macro enable "min ns" "max ns" "skew ns" "limit" result]
foreach {name port} $clocks {
    lassign [walk_clock $port] sinks tree
    if {![llength $sinks]} { stop "clock $name reaches no sink" }

    set latest   {}
    set earliest {}
    set macros   0
    set enables  0
    set unknown  0
    foreach pin_name $sinks {
        set pin [get_pins $pin_name]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { incr unknown; continue }
        if {[string match */clk? $pin_name]} { incr macros }
        if {[string match *cg_en_q* $pin_name]} { incr enables }
        if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $pin_name] }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $pin_name] }
    }
    if {$unknown} { lappend failures "$name: $unknown sinks with no clock arrival" }
    if {$latest eq ""} { stop "clock $name has no timed sink" }

    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set result ok
    if {$skew > $skew_limit} {
        set result "SKEW OVER"
        lappend failures [format "%s: skew %.3f ns over %.1f ns" $name $skew $skew_limit]
    }
    set limit [format "%.1f" $skew_limit]
    if {[dict exists $insertion_limit $name]} {
        set insertion [dict get $insertion_limit $name]
        append limit [format "/%.1f" $insertion]
        if {[lindex $latest 0] > $insertion} {
            set result [expr {$result eq "ok" ? "INSERTION OVER" : "$result, INSERTION OVER"}]
            lappend failures [format "%s: insertion delay %.3f ns over %.1f ns" $name [lindex $latest 0] $insertion]
        }
    }
    puts [format "%-10s %-24s %6d %6d %6d %8.3f %8.3f %8.3f %8s  %s" $name $mode_corner [llength $sinks] $macros $enables \
        [lindex $earliest 0] [lindex $latest 0] $skew $limit $result]
    puts "           earliest [lindex $earliest 1], latest [lindex $latest 1]"

    # Clock tree slew, where the SDC limits it
    if {[dict exists $clock_slew_limits $name]} {
        set slew_limit [dict get $clock_slew_limits $name]
        set worst {0.0 none}
        set over 0
        foreach pin_name [concat $tree $sinks] {
            set slew [get_property [get_pins $pin_name] slew_max_rise]
            set slew [expr {max($slew, [get_property [get_pins $pin_name] slew_max_fall])}]
            if {$slew > [lindex $worst 0]} { set worst [list $slew $pin_name] }
            if {$slew > $slew_limit} { incr over }
        }
        puts [format "           slew at %d clock pins (tree and sinks), worst %.3f ns at %s, limit %s, %d over" \
            [expr {[llength $tree] + [llength $sinks]}] {*}$worst $slew_limit $over]
        if {$over} { lappend failures "$name: $over clock tree pins over the slew limit $slew_limit ns" }
    } else {
        puts "           clock tree slew not read: the SDC sets no -clock_path limit on $name"
    }
}

if {[llength $stray]} {
    puts "clock_report: $mode_corner [llength $stray] clock net loads that are neither sinks nor tree cells, first [lindex $stray 0]"
    lappend failures "clock reaches [llength $stray] data pins"
}
foreach failure $failures { puts "clock_report: FAIL $mode_corner $failure" }
if {[llength $failures]} { exit 1 }
puts "clock_report: PASS $mode_corner"
