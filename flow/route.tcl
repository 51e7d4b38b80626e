# ==============================================================================
# route.tcl: global route, repair, antennas, fill and detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 4_cts
set_propagated_clock [all_clocks]

set_placement_padding -masters $tie_cell -left 1 -right 1

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spares take free sites once the design is placed and its clock trees
# are built, so that they move none of its cells and leave the trees as
# they are (specification, section 18.3).
source $flow_dir/spares.tcl
source [file join $build_dir spare_areas.tcl]
set spares [place_spare_groups $spare_areas]
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals and clocks stay on met1 to met4; met5 carries only the supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity is cut most on met1, where the rails and pin access crowd it, and
# least on met4, which the long nets across the band take.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

# Edges over the adjusted capacity that still have free tracks are accepted;
# detailed routing is judged on its own violations.
global_route -congestion_report_file [file join $build_dir congestion.rpt] -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_limits
repair_timing -setup -setup_margin 0.05 -sequence {size swap remap}
repair_timing -hold -hold_margin 0.1
detailed_placement

global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The SRAM pins carry gate area from the run-time LEF copies, so their nets are
# repaired like any other. The margin covers what detailed routing adds.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc [file join $build_dir 5_route_drc.rpt] -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The estimates of global routing left 469 pins over the 0.75 ns transition
# limit once the wires were extracted (repair and antenna buffers on long
# nets), so limits and timing are repaired again on wires extracted with the
# slow corner's rules, and the changed nets routed again.
# Transition is aimed 20% under the SDC's limit and capacitance 10%: at 10%,
# nets that the flow's extraction passed read up to 0.77 ns at sign-off
# against 0.75 ns (first build of release 1.2).
# The trunk's nets are open to this first repair, so that a span that
# routing made too slow for the limit gets a buffer before the balancing.
define_process_corner -ext_model_index 0 X
source $flow_dir/trunk.tcl
trunk_dont_touch 0
set_dont_touch [get_cells -quiet {clkroot* clktrunk*}]
repair_routed_timing -rounds 4 -more_rounds -setup_margin 0.05 -hold_margin 0.05 \
    -repair_args {-sequence {size swap remap}} \
    -extract_args [list -ext_model_file [dict get $rc_rules ss_100C_1v60]] \
    -design_args {-slew_margin 20 -cap_margin 10 -spare_tight_limits}
trunk_dont_touch 1

# The branches are balanced here, on wires extracted with the slow corner's
# rules: three rounds, each padding every branch that ends over 0.22 ns
# before the latest sink at its head (clock.tcl), and routing the changed
# nets again. Padding aims 0.1 ns short of the latest, so that the latest
# branch, unpadded, stays the insertion delay; the trunk's cells (section
# 14) are open to this padding alone.
source $flow_dir/clock.tcl
trunk_dont_touch 0
unset_dont_touch [get_cells [lmap leaf [concat [clock_leaves clk_rx 0] [clock_leaves clk_tx 0] [clock_leaves clk_core 1]] { $leaf getName }]]
split_slow_spans [dict get $rc_rules ss_100C_1v60] [file join $build_dir 5_route_clock.spef] 0.68
# The video trees are local and their gated branches end up to 1.3 ns after
# their port registers, so they are aimed short of the latest sink, rounded
# to the nearest half of the smallest delay cell, and a group buffer
# (0.25 ns) serves any room over 0.1 ns. Without the rounding, branches up
# to 0.35 ns short of their aim took no cell, and clk_tx spread 0.62 ns (run
# route-26). At an aim of 0.30 ns clk_rx spread 0.416 to 0.451 ns from one
# layout to the next (trials idle-1 and idle-2), so clk_rx is aimed 0.25 ns
# short and clk_tx 0.28 ns.
# The core is aimed 0.15 ns short of its latest sink, and rounded to the
# nearest half of the smallest delay cell, with group buffers from 0.15 ns
# of room: at an aim of 0.10 ns with whole cells only and groups from 0.25
# or 0.37 ns, gated registers up to 0.30 ns short of the aim took nothing,
# and sign-off, which reads the long SRAM branches up to 0.06 ns later than
# the flow's extraction, spread the core clock over 0.448 to 0.480 ns
# (trials route-43 to route-46).
set windows {
    clk_core {0.15 0.12 0.15 0.5}
    clk_rx   {0.25 0.10 0.10 0.5}
    clk_tx   {0.28 0.10 0.10 0.5}
}
pad_routed_clock_trees [dict get $rc_rules ss_100C_1v60] [file join $build_dir 5_route_clock.spef] 3 $windows
trunk_dont_touch 1

# ------------------------------------------------------------------------------
# Hold delay cells
# ------------------------------------------------------------------------------

# The hold repair puts its delay cells on the driver's whole net, so a scan
# input that needs one slowed every functional load beside it by up to
# 1.2 ns at ss (run trace-1). The clock tree stage also repairs hold before
# the branches are padded above, so some cells cover skew that the padding
# has since taken away. A load goes back to the cell's input where, at every
# corner, its hold slack exceeds the cell's delay on that corner's worst
# hold path through it by 0.15 ns. A cell left without loads is removed,
# and the changed nets are routed again. A cell on a port's own net stays,
# so that no load moves onto a pin's net.
# Each corner is judged on its own extraction and its own cell delay. The
# slow corner's delay against the fast corner's slack kept a setup-critical
# load behind a 0.9 ns cell that a scan input beside it no longer needed
# (release 1.3, run eco-margin-1).
foreach corner $corners {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    set spef [file join $build_dir 5_route_hold_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
}

# Hold slack at a load on its worst path at one corner, less the cell's delay
# on that path. A load with no hold check there has no limit.
proc hold_room {pin cell corner} {
    set ends [sta::find_timing_paths -path_delay min -through [get_pins $pin] -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return 1e9 }
    set end [lindex $ends 0]
    set input ""
    set output ""
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq "$cell/A"} { set input [get_property $point arrival] }
        if {$name eq "$cell/X"} { set output [get_property $point arrival] }
    }
    if {$input eq "" || $output eq ""} { error "route: worst hold path through $pin at $corner misses $cell" }
    return [expr {[get_property $end slack] - ($output - $input)}]
}

global_route -start_incremental
set moved 0
set changed {}
set emptied {}
set held [dict create]
foreach cell [get_cells -quiet hold*] {
    set name  [get_name $cell]
    set inst  [[ord::get_db_block] findInst $name]
    set from  [[$inst findITerm A] getNet]
    set to    [[$inst findITerm X] getNet]
    if {$from eq "NULL" || $to eq "NULL" || [llength [$to getBTerms]] || [llength [$from getBTerms]]} continue
    set kept 0
    foreach iterm [$to getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set holding {}
        foreach corner $corners {
            if {[hold_room $pin $name $corner] <= 0.15} { lappend holding $corner }
        }
        if {![llength $holding]} {
            $iterm disconnect
            $iterm connect $from
            dict set changed [$from getName] $from
            dict set changed [$to getName] $to
            incr moved
        } else {
            incr kept
            foreach corner $holding { dict incr held $corner }
        }
    }
    if {!$kept} {
        lappend emptied $name
        dict set changed [$from getName] $from
    }
}

# The repairs re-buffer port nets and can leave logic on an input pin's own
# net (the rx reset synchronizer on rst_rx_n in route-26), which sign-off's
# port buffer rule forbids. Such loads get a buffer of their own beside the
# pin. An output pin driven by logic stops the flow.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk_|scan_)} [$bterm getName]]} continue
    set logic {}
    foreach iterm [$net getITerms] {
        if {[regexp {__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)} [[[$iterm getInst] getMaster] getName]]} continue
        if {[$iterm isOutputSignal]} { error "route: output [$bterm getName] is driven by [[$iterm getInst] getName]" }
        lappend logic [pin_name $iterm]
    }
    if {![llength $logic]} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu) / double($dbu)}]
    set y [expr {min(max([$box yMin], [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu) / double($dbu)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $logic] -buffer_name port_buffer \
        -net_name port_buffer -location [list $x $y]
    dict set changed [$net getName] $net
    incr port_buffers [llength $logic]
}
if {$port_buffers} { detailed_placement }

foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength $emptied]} { remove_buffers [get_cells $emptied] }
global_route -end_incremental
if {$moved || $port_buffers} { detailed_route }
puts "route: $moved loads moved ahead of hold delay cells, [llength $emptied] cells left without loads removed"
puts "route: loads kept behind hold delay cells, by corner: [lmap corner $corners { format "%s %d" $corner [expr {[dict exists $held $corner] ? [dict get $held $corner] : 0}] }]"
puts "route: $port_buffers loads on input pins' nets moved behind a buffer"

# The balanced clock networks are held through the last repair, which
# otherwise resized their cells after the balancing. It runs after the moves
# above, which add load to the nets that take the moved pins: a net there
# reached 0.83 ns of slew at sign-off after them (trial route-30). Two
# rounds ended short of the limits with a net at 0.77 ns (first build of
# release 1.2), so it takes the rounds that it needs. Its hold margin is
# 0.08 ns: sign-off read 0.075 ns at a port register that the flow's
# extraction had left at its 0.05 ns margin (trial route-43).
lassign [clock_network] clock_cells clock_nets
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
repair_routed_timing -rounds 4 -more_rounds -setup_margin 0.05 -hold_margin 0.08 \
    -repair_args {-sequence {size swap remap}} \
    -extract_args [list -ext_model_file [dict get $rc_rules ss_100C_1v60]] \
    -design_args {-slew_margin 20 -cap_margin 10 -spare_tight_limits}

# ------------------------------------------------------------------------------
# Hold at the input ports
# ------------------------------------------------------------------------------

# An input's delay counts from a register's clock, and sign-off read the
# pgm_c port registers' hold at +0.083 ns at ff where the flow read
# +0.107 ns (run eco-9). A margin of 0.13 ns for the whole last repair took
# 1,146 hold cells, mostly on scan inputs (commit 3eb04b2), so only input
# paths that a corner's own extraction reads under 0.13 ns get a delay cell
# beside their register, where setup keeps 1 ns at ss.
foreach corner $corners {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    set spef [file join $build_dir 5_route_ports_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
}
set short_inputs [dict create]
foreach corner $corners {
    foreach end [sta::find_timing_paths -path_delay min -from [all_inputs] -corner $corner -slack_max 0.13 \
            -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set setup [sta::find_timing_paths -path_delay max -to [get_pins $pin] -corner ss_100C_1v60 \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $setup] && [get_property [lindex $setup 0] slack] < 1.0} continue
        dict set short_inputs $pin 1
    }
}
global_route -start_incremental
foreach pin [dict keys $short_inputs] {
    set iterm [[ord::get_db_block] findITerm $pin]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lassign [[$iterm getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDefUnits]
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [get_pins $pin] -buffer_name hold_port \
        -net_name hold_port -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[dict size $short_inputs]} { detailed_placement }
global_route -end_incremental
if {[dict size $short_inputs]} { detailed_route }
puts "route: [dict size $short_inputs] input paths under 0.13 ns of hold given a delay cell"

# ------------------------------------------------------------------------------
# Size recovery
# ------------------------------------------------------------------------------

# Cells on paths with room are sized down, and their nets routed again. The
# recovery keeps 0.65 ns of setup at ss, about 0.15 ns at the ECO
# revision's 12.0 ns, which the ECO round raises to its own margin.
extract_parasitics -ext_model_file [dict get $rc_rules ss_100C_1v60]
set masters {}
set inst_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set inst_nets [$inst getName] [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
    }]
}
# The recovery takes back its whole pass when it ends with an end under its
# margin: its finishing step left 0.646 ns against 0.65 ns in trial
# route-47, where its sizing step alone had kept 0.705 ns, and in trial
# idle-3 the sizing step itself ended at 0.641 ns, so that nothing was
# recovered and the cells kept the sizes that setup repair gave them. Each
# pass that is taken back is run again without its finishing step, then at
# 0.70 ns. A margin over 0.70 ns leaves the ECO revision more than its
# round's 0.25 ns at 12.0 ns, so that the round changes nothing (0.343 ns
# at 0.80 ns in trial idle-5), and no pass kept leaves 0.9 ns: the stage
# stops there.
proc recovery_kept {masters} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { return 1 }
    }
    return 0
}
set recovery_margin ""
foreach margin {0.65 0.70} {
    foreach finish {1 0} {
        if {$finish} {
            repair_timing -recover_power 100 -setup_margin $margin
        } else {
            repair_timing -recover_power 100 -setup_margin $margin -skip_last_gasp
        }
        if {[recovery_kept $masters]} {
            set recovery_margin [format "%.2f ns%s" $margin [expr {$finish ? "" : ", without its finishing step"}]]
            break
        }
        puts [format "route: size recovery at %.2f ns%s taken back" $margin [expr {$finish ? "" : " without its finishing step"}]]
    }
    if {$recovery_margin ne ""} break
}
if {$recovery_margin eq ""} { error "route: size recovery taken back at 0.65 and 0.70 ns" }

# Recovery can also take out or replace buffers, so new cells and the nets of
# removed ones are routed again too.
global_route -start_incremental
set block [ord::get_db_block]
set stale {}
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    } else {
        incr resized
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set stale [[$iterm getNet] getName] 1 }
    }
}
set removed 0
dict for {name nets} $inst_nets {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    foreach net_name $nets { if {$net_name ne ""} { dict set stale $net_name 1 } }
}
foreach net_name [dict keys $stale] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_placement
global_route -end_incremental
detailed_route
puts "route: $resized cells sized down on paths with room, $added added and $removed removed by the recovery (kept at $recovery_margin)"

# The repair's later rounds can be undone as a whole when they cost more than
# they win, and a net they meant to mend stays: a nand2_2 on 0.09 pF read
# 0.734 ns here and 0.77 ns at sign-off (first build of release 1.2). A
# driver whose loads see more than 0.68 ns at ss takes the next larger size
# of its cell, and its nets are routed again.
# The routing after a pass can move the wires of nets nearby, so the check
# is repeated on the new routes, up to three passes: in a trial with spare
# cells a net of 66 um between an a221oi_4 and its load, routed again round a
# group, read 0.854 ns at sign-off after the one pass had passed it (trial
# spare-1). A driver that has no larger size and no load beyond 200 um takes
# a buf_4 beside it for all its loads.
proc slow_drivers {} {
    extract_parasitics -ext_model_file [dict get $::rc_rules ss_100C_1v60]
    set spef [file join $::build_dir 5_route_clock.spef]
    write_spef $spef
    read_spef $spef
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver ""
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$driver ne "" && $slew > 0.68 && ![[$driver getMaster] isBlock]} { lappend found $driver }
    }
    return [lsort -unique $found]
}

for {set pass 1} {$pass <= 3} {incr pass} {
    set slow [slow_drivers]
    if {![llength $slow]} {
        puts "route: slew pass $pass, no driver over 0.68 ns"
        break
    }
    global_route -start_incremental
    set sized 0
    set largest {}
    foreach driver $slow {
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { lappend largest $driver; continue }
        set done 0
        foreach larger {2 4 6 8 12 16} {
            if {$larger <= $size} continue
            set bigger [[ord::get_db] findMaster "$stem$larger"]
            if {$bigger eq "NULL"} continue
            $driver swapMaster $bigger
            foreach iterm [$driver getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            incr sized
            set done 1
            break
        }
        if {!$done} { lappend largest $driver }
    }

    # Where the driver has no larger size, its loads more than 200 um away
    # take a buf_8 halfway to the farthest of them: a capture register's read
    # bit that runs 1.8 mm to the band read 0.80 ns at sign-off with the
    # largest driver, and 0.94 ns with a buffer beside it (trials route-46 and
    # route-47). With every load nearer, the wire has gone round, and a buf_4
    # beside the driver takes it.
    set buffered 0
    foreach driver $largest {
        lassign [um_location $driver] driver_x driver_y
        foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set far {}
            set near {}
            set reach 0.0
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                lassign [um_location [$load getInst]] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                lappend near [pin_name $load]
                if {$distance <= 200.0} continue
                lappend far [pin_name $load]
                if {$distance > $reach} { set reach $distance; set far_x $x; set far_y $y }
            }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            if {[llength $far]} {
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $far] -buffer_name slew_buffer \
                    -net_name slew_buffer -location [list [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]]
            } elseif {[llength $near]} {
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $near] -buffer_name slew_buffer \
                    -net_name slew_buffer -location [list $driver_x $driver_y]
            } else {
                continue
            }
            incr buffered
        }
    }
    if {$sized || $buffered} { detailed_placement }
    global_route -end_incremental
    if {$sized || $buffered} { detailed_route }
    puts "route: slew pass $pass, [llength $slow] drivers over 0.68 ns of slew, $sized sized up, $buffered buffered"
}
report_routed_spread [dict get $rc_rules ss_100C_1v60] [file join $build_dir 5_route_clock.spef]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap and fill cells go into the rows that are left, after the last repair;
# the placement is checked before they fill the tie cells' padding.
check_placement -verbose
filler_placement [concat {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3} [lreverse $fill_cells]]
global_connect
check_antennas -report_file [file join $build_dir 5_route_antenna.rpt]

save_stage 5_route
write_verilog [file join $build_dir 5_route.v]
