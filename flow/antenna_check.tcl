# ==============================================================================
# antenna_check.tcl: antenna check of a routed stage as OpenROAD reads it
# ==============================================================================

# openroad -exit flow/antenna_check.tcl, with STAGE (a saved stage's name) and
# ANTENNA_LIST in the environment. The layout tool's own check credits a
# driver's diffusion to wires that reach it only through a higher metal, and
# passed a hold buffer's input with a met3 side-area ratio of 751 against
# 400, which OpenROAD's check, as sign-off runs it, fails. This reads the
# stage's DEF with the kit's cell LEF and the macros' run-time LEFs, and
# writes each violating net and pin, one pair a line.

source [file join [file dirname [info script]] cells.tcl]

read_lef $tech_lef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $macro_lefs { read_lef $lef }
read_def [file join $build_dir $::env(STAGE).def]

set report [file join $build_dir $::env(STAGE)_antenna_check.rpt]
set count [check_antennas -report_file $report]

set channel [open $report r]
set net ""
set pin ""
set pairs {}
while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && "$net $pin" ni $pairs} { lappend pairs "$net $pin" }
}
close $channel

set channel [open $::env(ANTENNA_LIST) w]
foreach pair $pairs { puts $channel $pair }
close $channel
puts "antenna_check: $::env(STAGE) $count nets, [llength $pairs] pins over a ratio"
