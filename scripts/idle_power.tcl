# ==============================================================================
# idle_power.tcl: standard-cell power of one activity file
# ==============================================================================

source [file join [file dirname [info script]] .. flow cells.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]

set database  [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "build/flow/6_final.odb"}]
set activity  $::env(ACTIVITY)
set scope     $::env(ACTIVITY_SCOPE)
set spef      [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "build/signoff/alioth_anc/parasitics/tt_025C_1v80.spef"}]
set extracted [expr {[info exists ::env(POWER_EXTRACTED)] ? $::env(POWER_EXTRACTED) : "build/scripts/idle_power/tt_025C_1v80.spef"}]
set corner    tt_025C_1v80

# A first session only prepares the parasitics that the parallel runs read.
set prepare [info exists ::env(POWER_PREPARE)]
set inputs [list $database [dict get $corner_libs $corner] {*}$macro_libs]
if {!$prepare} { lappend inputs $activity }
foreach file $inputs {
    if {![file exists $file]} {
        puts "idle_power: FAIL no file $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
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
read_sdc $root_dir/constraints/alioth_anc_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# An extraction is reused only for the database that it was made from.
set origin "[file normalize $database] [file size $database] [file mtime $database]"
set extracted_origin ""
if {[file exists $extracted.origin]} {
    set handle [open $extracted.origin]
    set extracted_origin [read $handle]
    close $handle
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed && [file exists $extracted] && $extracted_origin eq $origin} {
    read_spef $extracted
    set parasitics "read from $extracted, extracted earlier from the same database"
} elseif {$routed} {
    # Read back through SPEF, as sign-off does, because power read straight
    # after the extraction left the wires out.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    file mkdir [file dirname $extracted]
    write_spef $extracted
    set handle [open $extracted.origin w]
    puts -nonewline $handle $origin
    close $handle
    read_spef $extracted
    set parasitics "extracted with the nominal calibre rules, through $extracted"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (not routed)"
}
puts "idle_power: read $database, parasitics $parasitics"
if {$prepare} { exit 0 }

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

read_saif -scope $scope $activity
puts "idle_power: read $activity under $scope"
report_activity_annotation

# Groups of design_power: total, sequential, combinational, clock, macro, pad,
# each as internal, switching, leakage and total.
set groups [sta::design_power [sta::cmd_corner]]
set total [lindex $groups 3]
set pad   [lindex $groups 23]

set macro 0.0
set macros [get_cells -filter "ref_name=~sky130_sram_*" *]
foreach instance $macros {
    set macro [expr {$macro + [lindex [sta::instance_power $instance [sta::cmd_corner]] 3]}]
}
set cells [expr {$total - $macro - $pad}]

puts [format "idle_power: POWER cells_mw %.4f macro_mw %.4f macros %d total_mw %.4f" \
    [expr {1e3 * $cells}] [expr {1e3 * $macro}] [llength $macros] [expr {1e3 * $total}]]

# ------------------------------------------------------------------------------
# Power by unit
# ------------------------------------------------------------------------------

# Instances outside a unit (clock tree, port buffers, repair) count as top.
# The SRAM instances are left out, as above.
set units {}
set instance_watts {}
foreach instance [get_cells *] {
    if {[string match sky130_sram_* [get_property $instance ref_name]]} continue
    set unit top
    regexp {^(u_[a-z_]+)} [get_name $instance] -> unit
    set watts [lindex [sta::instance_power $instance [sta::cmd_corner]] 3]
    dict set instance_watts [get_name $instance] $watts
    if {[dict exists $units $unit]} { set watts [expr {$watts + [dict get $units $unit]}] }
    dict set units $unit $watts
}
foreach {unit watts} [lsort -stride 2 -index 1 -real -decreasing $units] {
    puts [format "idle_power: UNIT %-14s %9.4f mW cells" $unit [expr {1e3 * $watts}]]
}

# Power of every instance, macros too, for the repair classes report
if {[info exists ::env(POWER_INSTANCES)]} {
    set handle [open $::env(POWER_INSTANCES) w]
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set cell [get_cells -quiet $name]
        if {$cell eq ""} continue
        lassign [sta::instance_power $cell [sta::cmd_corner]] internal switching leakage watts
        lassign [$inst getLocation] x y
        puts $handle [format "%s %s %.4e %.4e %.4e %.4e %.3f %.3f" $name [[$inst getMaster] getName] \
            $internal $switching $leakage $watts [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $handle
    puts "idle_power: instance power written to $::env(POWER_INSTANCES)"
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A spare is used once any of its inputs has left its group's tie net. The
# spares also stay in the classes below, as cells of the top level.
set spare_name "^(${spare_prefix}_\[a-z\]+(?:_\[a-z\]+)*_\[0-9\]+)_([join [dict keys $spare_mix] |]|tie)\$"
set spare_power [dict create unused {0 0.0 0.0 0.0 0.0} used {0 0.0 0.0 0.0 0.0} tie {0 0.0 0.0 0.0 0.0}]
set unknown_spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $spare_name $name -> group role]} {
        if {[string match "${spare_prefix}_*" $name]} { lappend unknown_spares $name }
        continue
    }
    if {$role eq "tie"} {
        set class tie
    } else {
        set tie [$block findInst ${group}_tie]
        set low [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm LO] getNet]}]
        set class unused
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {$low eq "NULL" || [$iterm getNet] ne $low} { set class used }
        }
    }
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    if {$cell eq ""} {
        lappend unknown_spares $name
        continue
    }
    lassign [dict get $spare_power $class] count internal switching leakage watts
    lassign [sta::instance_power $cell [sta::cmd_corner]] cell_internal cell_switching cell_leakage cell_watts
    dict set spare_power $class [list [incr count] [expr {$internal + $cell_internal}] [expr {$switching + $cell_switching}] \
        [expr {$leakage + $cell_leakage}] [expr {$watts + $cell_watts}]]
}
if {[llength $unknown_spares]} {
    puts "idle_power: FAIL [llength $unknown_spares] spare cells of no role or not in the timing graph, first [lindex $unknown_spares 0]"
    exit 1
}
foreach class {unused used tie} {
    lassign [dict get $spare_power $class] count internal switching leakage watts
    puts [format "idle_power: SPARE %-6s %4d instances internal %.4e switching %.4e leakage %.4e total %.4e mW" \
        $class $count [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $watts}]]
}

# ------------------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------------------

# Kind of each master from its Liberty: macro, gate, register or logic.
set master_kind {}
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::master_kind $name]} {
        set lib_cell [get_lib_cells -quiet */$name]
        if {[$master isBlock]} {
            set kind macro
        } elseif {$lib_cell eq ""} {
            set kind logic
        } elseif {[get_property $lib_cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $lib_cell is_sequential]} {
            set kind register
        } else {
            set kind logic
        }
        dict set ::master_kind $name $kind
    }
    return [dict get $::master_kind $name]
}

# Walks a clock net through buffers, inverters, delay cells and muxes, and
# through clock gates unless told to stop at them. Register clock pins and
# macro clk0 and clk1 pins are sinks; every other cell reached is tree.
proc walk_clock {net stop_at_gates} {
    set tree {}
    set sinks {}
    set gates {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set kind [cell_kind $inst]
            if {$kind eq "macro" || $kind eq "register"} {
                if {$pin eq "CLK" || [regexp {^clk[01]$} $pin]} { lappend sinks $iterm } else { lappend ::stray "[$inst getName]/$pin" }
                continue
            }
            if {$kind eq "gate" && $pin ne "CLK"} {
                lappend ::stray "[$inst getName]/$pin"
                continue
            }
            if {$kind eq "gate" && $stop_at_gates} {
                lappend gates $inst
                continue
            }
            lappend tree $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
    return [list $tree $sinks $gates]
}

# A gated branch serves the SRAMs when it reaches a macro clock pin, or
# clocks registers whose data come straight from a macro's outputs.
proc sram_branch {sinks} {
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return 1 }
        set d [$inst findITerm D]
        if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
        foreach driver [[$d getNet] getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}

set stray {}
set tree_class {}
set gate_count {clk_core_sram 0 clk_core_unit 0}
lassign [walk_clock [[$block findBTerm clk_core] getNet] 1] tree sinks entry_gates
foreach inst $tree { dict set tree_class [$inst getName] clk_core_free }
foreach gate $entry_gates {
    set output NULL
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    lassign [walk_clock $output 0] tree sinks
    set class [expr {[sram_branch $sinks] ? "clk_core_sram" : "clk_core_unit"}]
    dict incr gate_count $class
    foreach inst [concat [list $gate] $tree] { dict set tree_class [$inst getName] $class }
}
foreach port {clk_rx clk_tx} {
    lassign [walk_clock [[$block findBTerm $port] getNet] 0] tree
    foreach inst $tree { dict set tree_class [$inst getName] $port }
}
if {[llength $stray]} {
    puts "idle_power: the clocks reach [llength $stray] data pins, not walked further, first [lindex $stray 0]"
}

# ------------------------------------------------------------------------------
# Power by clock tree and by unit
# ------------------------------------------------------------------------------

# Odb keeps the escapes of bus names, the timing graph does not.
set budget {}
set unmatched {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $instance_watts $name]} {
        if {![[$inst getMaster] isBlock]} { lappend unmatched [$inst getName] }
        continue
    }
    if {[dict exists $tree_class [$inst getName]]} {
        set class "TREE [dict get $tree_class [$inst getName]]"
    } else {
        set unit top
        regexp {^(u_[a-z_]+)} $name -> unit
        set class [expr {[cell_kind $inst] eq "register" ? "REG $unit" : "LOGIC $unit"}]
    }
    lassign {0.0 0} watts count
    if {[dict exists $budget $class]} { lassign [dict get $budget $class] watts count }
    dict set budget $class [list [expr {$watts + [dict get $instance_watts $name]}] [incr count]]
}

set sum 0.0
foreach class {clk_core_free clk_core_sram clk_core_unit clk_rx clk_tx} {
    lassign [expr {[dict exists $budget "TREE $class"] ? [dict get $budget "TREE $class"] : {0.0 0}}] watts count
    set gates [expr {[dict exists $gate_count $class] ? " [dict get $gate_count $class] entry gates" : ""}]
    puts [format "idle_power: TREE %-14s %9.4f mW %6d instances%s" $class [expr {1e3 * $watts}] $count $gates]
    set sum [expr {$sum + $watts}]
}
foreach class [lsort [dict keys $budget]] {
    if {[string match "TREE *" $class]} continue
    lassign [dict get $budget $class] watts count
    puts [format "idle_power: %-5s %-14s %9.4f mW %6d instances" {*}$class [expr {1e3 * $watts}] $count]
    set sum [expr {$sum + $watts}]
}

# The classes and the total are sums of the same instance figures, so any
# remainder beyond rounding is power that no class holds.
if {[llength $unmatched]} {
    puts "idle_power: [llength $unmatched] instances not found by name in the timing graph are left in the remainder, first [lindex $unmatched 0]"
}
set remainder [expr {$cells - $sum}]
puts [format "idle_power: REMAINDER %.4f mW of %.4f mW cells (%.3f%%)" [expr {1e3 * $remainder}] [expr {1e3 * $cells}] \
    [expr {100.0 * $remainder / $cells}]]
if {$remainder > 0.01 * $cells || $remainder < -1e-6 * $cells} {
    puts "idle_power: FAIL the classes leave [format %.4f [expr {1e3 * $remainder}]] mW of the cells total unaccounted"
    exit 1
}
