# ==============================================================================
# setup.tcl: libraries, corners and parasitics for every stage
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set top      alioth_anc

source $flow_dir/cells.tcl
file mkdir $build_dir

# ------------------------------------------------------------------------------
# Corners and libraries
# ------------------------------------------------------------------------------

# The SRAM views are typical only, so every corner reads the same macro models.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach liberty $macro_libs { read_liberty -corner $corner $liberty }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each corner takes its wire RC from sky130A's calibre extraction rules: the
# slow corner the max set, the fast corner the min set.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create \
    ss_100C_1v60 $rules_dir/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $rules_dir/rules.openrcx.sky130A.min.calibre]

# Placement estimates take, for each layer, the resistance of a minimum-width
# wire and the capacitance of one with neighbours at twice minimum spacing.
# Layer 1 of the rules is li1.
set rule_layers {li1 met1 met2 met3 met4 met5}

proc set_rules_rc {corner rules} {
    set channel [open $rules r]
    set lines [split [read $channel] \n]
    close $channel
    foreach layer $::rule_layers number {1 2 3 4 5 6} {
        set at [lsearch -exact $lines "Metal $number RESOVER 0"]
        set resistance [lindex [lindex $lines $at+2] 3]
        set at [lsearch -exact $lines "Metal $number OVER 0"]
        lassign [lindex $lines $at+3] distance coupling fringe
        set capacitance [expr {2 * $coupling + $fringe}]
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
}

proc set_wire_parasitics {} {
    foreach corner $::corners {
        set_rules_rc $corner [dict get $::rc_rules $corner]
        set_wire_rc -corner $corner -signal -layer met2
        set_wire_rc -corner $corner -clock  -layer met4
    }
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

set sdc_file [file join $root_dir constraints alioth_anc_func.sdc]
if {[info exists ::env(SDC_FILE)]} { set sdc_file [file normalize $::env(SDC_FILE)] }

# Tool settings of the flow's own make include, when it names them.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }

proc hook {name} {
    if {[info commands ::hook_$name] ne ""} { ::hook_$name }
}

# The SDC leaves scan enable free here as in shift, with a delay on each clock,
# so that its paths in all three domains get hold repair and it gets its buffer
# tree. Setup from it is not timed: it switches only at the 40 ns shift clock,
# which sign-off times in shift, and timed here at the func periods it took 507
# setup repair cells in release 1.2. Test mode stays at 0: it is static, and
# left free it would time the reset muxes as if it switched with the clock.
proc read_constraints {} {
    set ::scan_enable_free 1
    read_sdc $::sdc_file
    # Scan enable settles within a shift period, timed at sign-off in shift.
    set_false_path -setup -from [get_ports scan_en]
    set_dont_use $::dont_use_cells
    hook constraints
}

# Test mode is held at 0 for timing, but its net still needs a buffer tree. The
# resizer passes over constant nets, so the case is lifted while limits are
# repaired.
proc repair_limits {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design -spare_tight_limits {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }
    set_cut_resistance
    set_wire_parasitics
}

proc open_stage {name} {
    read_db [file join $::build_dir $name.odb]
    set_cut_resistance
    set_wire_parasitics
    read_constraints
}

proc save_stage {name} {
    write_db  [file join $::build_dir $name.odb]
    write_def [file join $::build_dir $name.def]
    puts "stage $name saved"
}
