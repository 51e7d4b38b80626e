# ==============================================================================
# tree_report.tcl: size and reach of the clock trees that run at idle
# ==============================================================================

source [file join [file dirname [info script]] .. flow cells.tcl]

set database [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : "build/flow/6_final.odb"}]
set spef     [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : "build/signoff/alioth_anc/parasitics/ss_100C_1v60.spef"}]
set corner   ss_100C_1v60

foreach file [list $database $spef [dict get $corner_libs $corner] {*}$macro_libs] {
    if {![file exists $file]} {
        puts "tree_report: FAIL no file $file"
        exit 1
    }
}

define_corners $corner
read_liberty [dict get $corner_libs $corner]
foreach liberty $macro_libs { read_liberty $liberty }
read_db $database
set_cut_resistance
set ::clock_tree_built 1
read_sdc $root_dir/constraints/alioth_anc_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "tree_report: read $database and $spef at $corner"

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

# From a clock port through buffers, delay cells and, unless told to stop,
# clock gates. Register and macro clock pins are sinks.
proc tree {port stop_at_gates} {
    set cells {}
    set nets {}
    set sinks {}
    set pending [list [[$::block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
                if {$pin eq "CLK" || [regexp {^clk[01]$} $pin]} { lappend sinks "[$inst getName]/$pin" }
                continue
            }
            if {[string match *diode* [$master getName]]} continue
            if {[string match *dlclkp* [$master getName]] && ($pin ne "CLK" || $stop_at_gates)} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
    return [list $cells [dict values $nets] $sinks]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach {name port stop} {clk_rx clk_rx 0  clk_tx clk_tx 0  clk_core_free clk_core 1} {
    lassign [tree $port $stop] cells nets sinks
    if {![llength $sinks]} {
        puts "tree_report: FAIL $name reaches no sink"
        exit 1
    }
    set wire 0.0
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            puts "tree_report: FAIL $name net [$net getName] is not routed"
            exit 1
        }
        set wire [expr {$wire + double([[$net getWire] getLength]) / $dbu}]
    }
    set masters {}
    foreach inst $cells { dict incr masters [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] }
    set earliest 1e9
    set latest -1e9
    foreach pin $sinks {
        set pin [string map {\\ {}} $pin]
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            puts "tree_report: FAIL $name no arrival at $pin"
            exit 1
        }
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
    }
    puts [format "tree_report: %-14s %5d sinks  insertion %.3f ns  spread %.3f ns  wire %7.0f um  %4d cells" \
        $name [llength $sinks] $latest [expr {$latest - $earliest}] $wire [llength $cells]]
    puts "tree_report: $name cells [lsort -stride 2 -index 0 $masters]"
}
