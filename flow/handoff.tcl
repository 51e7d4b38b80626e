# ==============================================================================
# handoff.tcl: views and timing reports of the final layout
# ==============================================================================

# STAGE_DIR (build/flow or build/eco), HANDOFF (the output folder), CORNER,
# MODE (func, the default, or shift) and CORE_PERIOD, which the functional
# SDC reads, from the environment. One session for each corner and mode, so
# that each view, SPEF and report holds that corner's delays alone. The func
# session extracts the SPEF, the shift session reads it back, and each writes
# its mode's timing model. The func session of the typical corner also writes
# the LEF abstract, the netlist and the SDCs.

source [file join [file dirname [info script]] cells.tcl]

set stage_dir $::env(STAGE_DIR)
set out       $::env(HANDOFF)
set corner    $::env(CORNER)
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set top       alioth_anc
file mkdir $out

proc stop {text} {
    puts "handoff: FAIL $::mode/$::corner $text"
    exit 1
}

if {$mode ni {func shift}} { stop "no mode $mode" }
set database [file join $stage_dir 6_final.odb]
foreach file [list $database [dict get $corner_libs $corner] {*}$macro_libs] {
    if {![file exists $file]} { stop "no file $file" }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

define_corners $corner
read_liberty [dict get $corner_libs $corner]
foreach liberty $macro_libs { read_liberty $liberty }
read_db $database
set_cut_resistance

set rc_rules [dict create \
    ss_100C_1v60 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

set spef [file join $out ${top}_$corner.spef]
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $spef
    puts "handoff: $corner SPEF in $out"
} elseif {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    stop "no SPEF of this database in $spef, the func session writes it"
}

# The extraction reaches the timer only through SPEF. Without the read, the
# timing model of the base revision had no wire delay in its clock tree.
read_spef $spef

# Port budgets follow the built tree, so the SDCs are read after the SPEF.
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Timing model, abstract and netlist
# ------------------------------------------------------------------------------

# The SDC's driving cell would be counted into every arc of the model and
# hides set_input_transition, so it is left out here. The model sees sharp
# input edges instead, and the integrator's own drivers come on top.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $root_dir/constraints/alioth_anc_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]

# The func models keep the names of the earlier releases.
set model [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name $top [file join $out $model.lib]
puts "handoff: $mode/$corner timing model $model.lib in $out"

if {$mode eq "func" && $corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $top.lef]
    write_verilog [file join $out $top.v]
    foreach sdc {func shift common} {
        file copy -force $root_dir/constraints/alioth_anc_$sdc.sdc [file join $out ${top}_$sdc.sdc]
    }
    puts "handoff: LEF abstract, netlist and constraints in $out"
}

# ------------------------------------------------------------------------------
# Timing report
# ------------------------------------------------------------------------------

# Constraints read under a mode's own name replace all that the session held,
# so the model's constraints above take no part in the report.
set sdc_file $root_dir/constraints/alioth_anc_$mode.sdc
read_sdc -mode $mode $sdc_file
set_propagated_clock [all_clocks]

set clocks [lmap clock [all_clocks] { format "%s %.3f ns" [get_name $clock] [get_property $clock period] }]

set report [file join $out timing_${mode}_$corner.rpt]
set channel [open $report w]

# Each section's text is caught from the report stream; an error stops the run.
proc section {title body} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $body} message]
    set text [sta::redirect_string_end]
    if {$status} { stop "$title: $message" }
    set text [string trim $text "\n"]
    if {$text eq ""} { set text none }
    puts $::channel "\n$title\n[string repeat - [string length $title]]\n$text"
}

puts $channel "Timing of $database"
puts $channel ""
puts $channel [format "%-12s %s" corner $corner]
puts $channel [format "%-12s %s, constraints/%s" mode $mode [file tail $sdc_file]]
puts $channel [format "%-12s %s" clocks [join $clocks ", "]]
puts $channel [format "%-12s %s" libraries [join [list [dict get $corner_libs $corner] {*}$macro_libs] ", "]]
puts $channel [format "%-12s %s, extracted with %s" parasitics $spef [file tail [dict get $rc_rules $corner]]]
puts $channel [format "%-12s %d max slew, %d max capacitance, %d max fanout" violations \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

section "Worst slack and total negative slack (ns)" {
    report_worst_slack -max -digits 3; report_worst_slack -min -digits 3
    report_tns -max -digits 3; report_tns -min -digits 3
}
section "Setup, worst paths of each group" {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3
}
section "Hold, worst paths of each group" {
    report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3
}
section "Slew, capacitance and fanout violators" {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
close $channel
puts "handoff: $mode/$corner timing in $report"
