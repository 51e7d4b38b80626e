# ==============================================================================
# metal.tcl: metal-only change of the ECO revision by spare cells
# ==============================================================================

# BUILD_DIR=build/metal CORE_PERIOD=12.0, run from the project's root, with
# METAL_START (the ECO revision's final database) and METAL_PLAN (the plan
# that plan.py wrote from its netlist). Only connections change: every cell
# keeps its master, place and orientation, and the changed nets are routed
# again on met1 to met4, so met5, via4 and the base layers stay as they are.

set metal_dir [file dirname [file normalize [info script]]]
source [file join $metal_dir .. .. flow setup.tcl]

if {![info exists ::env(CORE_PERIOD)] || $::env(CORE_PERIOD) != 12.0} {
    error "metal: CORE_PERIOD must be 12.0 for the metal revision"
}

set ::clock_tree_built 1
read_db $::env(METAL_START)
set_cut_resistance
set_wire_parasitics
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells before the change
# ------------------------------------------------------------------------------

proc cell_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $table
}

set cells_before [cell_table $block]
puts "metal: [dict size $cells_before] cells read from $::env(METAL_START)"

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set touched [dict create]

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "metal: net $name exists already" }
    odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin_name net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal: no cell $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "metal: no pin $inst_name/$pin_name" }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "metal: no net $net_name" }
    # Spare cells and their tie nets are dont_touch, which the database
    # enforces on connections too, so the mark is lifted for the edit.
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $inst_held
    dict set ::touched $net_name 1
}

global_route -start_incremental
source $::env(METAL_PLAN)

# Wires of every net whose pins changed are taken up and routed again.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal: [dict size $touched] nets taken up"

set_routing_layers -signal met1-met4 -clock met3-met4
global_route -end_incremental
detailed_route -output_drc [file join $build_dir 6_metal_drc.rpt] -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes would be new cells, so an antenna fault on a rerouted net is mended
# by metal bridges alone.
set antennas [check_antennas]
if {$antennas} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
    detailed_route -output_drc [file join $build_dir 6_metal_drc.rpt] -verbose 1
    set antennas [check_antennas -report_file [file join $build_dir 6_final_antenna.rpt]]
} else {
    check_antennas -report_file [file join $build_dir 6_final_antenna.rpt]
}
puts "metal: $antennas antenna violations"

# ------------------------------------------------------------------------------
# Fault injection
# ------------------------------------------------------------------------------

# METAL_FAULT names a case of metal_faults.tcl, which spoils the database on
# purpose so that the guard test (eco/metal/guard_test.sh) sees each guard
# fail. A normal run leaves it unset.
if {[info exists ::env(METAL_FAULT)] && $::env(METAL_FAULT) ne ""} {
    source [file join $metal_dir metal_faults.tcl]
}

# ------------------------------------------------------------------------------
# Guards
# ------------------------------------------------------------------------------

set failures 0
proc guard_fail {message} {
    puts "metal: FAIL $message"
    incr ::failures
}

set cells_after [cell_table $block]
set changed {}
foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    if {![dict exists $cells_after $name]} {
        lappend changed "$name removed"
    } elseif {![dict exists $cells_before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $cells_before $name] ne [dict get $cells_after $name]} {
        lappend changed "$name [dict get $cells_before $name] -> [dict get $cells_after $name]"
    }
}
if {[llength $changed]} {
    guard_fail "[llength $changed] cells added, removed, moved or resized, first [lindex $changed 0]"
}

# Signal wiring may not reach met5 or via4: the NETS section of the DEF is
# searched for met5 and for every via that holds a via4 cut.
set top_vias {}
foreach via [concat [[ord::get_db_tech] getVias] [$block getVias]] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "via4"} { lappend top_vias [$via getName]; break }
    }
}
set check_def [file join $build_dir 6_metal_check.def]
write_def $check_def
set channel [open $check_def r]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set nets_text [string range $text $start [string first "\nEND NETS" $text $start]]
if {$start < 0} { error "metal: no NETS section in $check_def" }
set high_wires [regexp -all {\ymet5\y} $nets_text]
foreach via [lsort -unique $top_vias] {
    incr high_wires [regexp -all "\\y[string map {[ \\[ ] \\]} $via]\\y" $nets_text]
}
file delete $check_def
if {$high_wires} { guard_fail "$high_wires signal shapes on met5 or via4" }
if {$antennas} { guard_fail "$antennas antenna violations left" }

set drc_file [file join $build_dir 6_metal_drc.rpt]
if {[file exists $drc_file] && [file size $drc_file] > 0} {
    guard_fail "routing violations in $drc_file"
}

if {$failures} { error "metal: $failures guards failed" }

# ------------------------------------------------------------------------------
# Timing of the changed paths
# ------------------------------------------------------------------------------

foreach corner $corners {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    set spef [file join $build_dir 6_final_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
}
foreach corner $corners {
    puts [format "metal: %-14s setup %7.3f ns   hold %7.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Transition on every changed net, against the route stage's 0.68 ns, which
# keeps sign-off's reading under the SDC's 0.75 ns: the change's own nets
# run up to 1.3 mm, and a spare's x2 output is not sized by any repair here.
set slow_nets {}
foreach name [lsort [dict keys $touched]] {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > 0.68} { lappend slow_nets [format "%s %.3f ns" $name $worst] }
    puts [format "metal: transition %-36s %.3f ns" $name $worst]
}
puts "metal: [llength $slow_nets] changed nets over 0.68 ns of transition"
if {[llength $slow_nets]} {
    puts "metal: FAIL [llength $slow_nets] changed nets over 0.68 ns of transition, first [lindex $slow_nets 0]"
    error "metal: transition guard failed"
}
report_checks -through [get_nets eco_*] -path_delay max -corner ss_100C_1v60 -format end -group_path_count 40
report_checks -through [get_nets eco_*] -path_delay min -corner ff_n40C_1v95 -format end -group_path_count 40

save_stage 6_final
write_verilog [file join $build_dir 6_final.v]
puts "metal: PASS, [dict size $touched] nets rerouted, no cell added, removed, moved or resized"
