# ==============================================================================
# cells.tcl: library cells shared by synthesis and layout
# ==============================================================================

set root_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/flow"}]]
set view_dir  [file join $build_dir views]
set cell_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef     $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef     $view_dir/sky130_fd_sc_hd_merged.lef
set macro_names  {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_lefs   [lmap macro $macro_names { file join $view_dir $macro.lef }]
set macro_libs   [lmap macro $macro_names { file join $view_dir $macro.lib }]

set corner_libs [dict create \
    ss_100C_1v60 $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    ff_n40C_1v95 $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    tt_025C_1v80 $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]

# Resistance of one cut in ohms, from the extraction section of sky130A's
# Magic technology file, for every extraction. The technology LEF gives none,
# so cuts counted as shorts, and long clock spans read up to 0.1 ns less slew
# than sign-off's extraction, which sets the same values.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc set_cut_resistance {} {
    foreach {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# ------------------------------------------------------------------------------
# Cells kept out
# ------------------------------------------------------------------------------

set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*      sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbbn_*        sky130_fd_sc_hd__dfbbp_*
    sky130_fd_sc_hd__dfrbp_*        sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_*        sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__edfxbp_*       sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__dlxbn_*        sky130_fd_sc_hd__dlxbp_*
    sky130_fd_sc_hd__dlxtn_*        sky130_fd_sc_hd__dlxtp_*
    sky130_fd_sc_hd__dlrbn_*        sky130_fd_sc_hd__dlrbp_*
    sky130_fd_sc_hd__dlrtn_*        sky130_fd_sc_hd__dlrtp_*
    sky130_fd_sc_hd__and2_0
}

# Scan cells come only from the swap after the floorplan.
set synthesis_dont_use [concat $dont_use_cells {
    sky130_fd_sc_hd__sdf*           sky130_fd_sc_hd__sedf*
}]

# ------------------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------------------

set scan_twins {}
foreach size {1 2 4} {
    dict set scan_twins sky130_fd_sc_hd__dfrtp_$size  sky130_fd_sc_hd__sdfrtp_$size
    dict set scan_twins sky130_fd_sc_hd__dfstp_$size  sky130_fd_sc_hd__sdfstp_$size
    dict set scan_twins sky130_fd_sc_hd__dfxtp_$size  sky130_fd_sc_hd__sdfxtp_$size
    dict set scan_twins sky130_fd_sc_hd__dlclkp_$size sky130_fd_sc_hd__sdlclkp_$size
}

# ------------------------------------------------------------------------------
# Physical cells
# ------------------------------------------------------------------------------

set site_name    unithd
set tap_cell     sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell     sky130_fd_sc_hd__conb_1
set fill_cells   {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
