# ==============================================================================
# handoff.tcl: views of the final layout for chip integration
# ==============================================================================

# STAGE_DIR (build/flow or build/eco), HANDOFF (the output folder), CORNER and
# CORE_PERIOD from the environment. One session for each corner, so that each
# timing view and SPEF holds that corner's delays alone. The session of the
# typical corner also writes the LEF abstract, the netlist and each mode's
# SDC as read.

source [file join [file dirname [info script]] cells.tcl]

set stage_dir $::env(STAGE_DIR)
set out       $::env(HANDOFF)
set corner    $::env(CORNER)
set top       alioth_anc
file mkdir $out

set rc_rules [dict create \
    ss_100C_1v60 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

define_corners $corner
read_liberty [dict get $corner_libs $corner]
foreach liberty $macro_libs { read_liberty $liberty }
read_db [file join $stage_dir 6_final.odb]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rc_rules $corner]
set spef [file join $out ${top}_$corner.spef]
write_spef $spef

# The extraction reaches the timer only through SPEF. Without the read, the
# timing model of the base revision had no wire delay in its clock tree.
read_spef $spef

# Port budgets follow the built tree, so the SDC is read after the SPEF. The
# SDC's driving cell would be counted into every arc of the model and hides
# set_input_transition, so it is left out here. The model sees sharp input
# edges instead, and the integrator's own drivers come on top.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $root_dir/constraints/alioth_anc_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]

write_timing_model -library_name ${top}_$corner -cell_name $top [file join $out ${top}_$corner.lib]
puts "handoff: $corner SPEF and timing model in $out"

if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $top.lef]
    write_verilog [file join $out $top.v]
    foreach mode {func shift} {
        file copy -force $root_dir/constraints/alioth_anc_$mode.sdc [file join $out ${top}_$mode.sdc]
    }
    file copy -force $root_dir/constraints/alioth_anc_common.sdc [file join $out alioth_anc_common.sdc]
    puts "handoff: LEF abstract, netlist and constraints in $out"
}
