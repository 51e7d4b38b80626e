# ==============================================================================
# scan.tcl: scan cell swap and chain stitching by location
# ==============================================================================

# Chains 0 to 5 shift on clk_core, 6 on clk_rx and 7 on clk_tx, as the
# constraints budget their ports.
set scan_plan {clk_core {0 1 2 3 4 5} clk_rx {6} clk_tx {7}}

proc iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $block $name] }
    return [$bterm getNet]
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each flop and clock gate is rebuilt as its scan twin under the same name and
# nets. Flops take scan_en on SCE, clock gates take test_mode.
proc swap_scan_cells {} {
    set block     [ord::get_db_block]
    set db        [ord::get_db]
    set scan_en   [port_net scan_en]
    set test_mode [port_net test_mode]
    set swapped   0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} continue
        set twin [$db findMaster [dict get $::scan_twins $master]]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        if {[string match *dlclkp* $master]} {
            [$inst findITerm SCE] connect $test_mode
        } else {
            [$inst findITerm SCE] connect $scan_en
        }
        incr swapped
    }
    global_connect
    puts "scan: $swapped cells swapped to scan twins"
}

# ------------------------------------------------------------------------------
# Clock domain of a cell
# ------------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to the
# port that feeds it.
proc clock_root {inst} {
    set net [iterm_net $inst CLK]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [iterm_net $driver $input]
    }
    return ""
}

# A synchronizer's first stage takes its data from a flop of another domain or
# from a port, through buffers at most, or holds a constant behind a reset that
# comes from a port.
# Whether a flop's clock comes straight from a clock gate.
proc gated {inst} {
    set net [iterm_net $inst CLK]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc first_stage {inst domain} {
    set net [iterm_net $inst D]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match *__conb_* $master]} {
            set reset [iterm_net $inst RESET_B]
            if {$reset eq "NULL"} { set reset [iterm_net $inst SET_B] }
            return [expr {$reset ne "NULL" && [net_from_port $reset]}]
        }
        if {[$driver findITerm CLK] ne "NULL"} { return [expr {[clock_root $driver] ne $domain}] }
        if {![regexp {__(buf|clkbuf|inv|clkinv)_} $master]} { return 0 }
        set net [iterm_net $driver A]
    }
    return 0
}

# Whether a net comes from a port through combinational cells.
proc net_from_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} { return 0 }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
        }
        set net $input
    }
    return 0
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc center {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Orders cells down the west half of their area and back up the east half, so
# that a chain starts and ends near the north edge where its ports are.
proc chain_order {cells} {
    set xs [lsort -integer [lmap inst $cells { lindex [center $inst] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set down {}
    set up {}
    foreach inst $cells {
        lassign [center $inst] x y
        if {$x < $middle} { lappend down [list $y $inst] } else { lappend up [list $y $inst] }
    }
    set order [lmap entry [lsort -integer -decreasing -index 0 $down] { lindex $entry 1 }]
    lappend order {*}[lmap entry [lsort -integer -index 0 $up] { lindex $entry 1 }]
    return $order
}

proc connect_output {inst block} {
    set net [iterm_net $inst Q]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# Rewires a scan output port from its constant to the chain's last cell. A
# buffer in front of the port stays and takes the chain instead.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old   [$bterm getNet]
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input  [$driver findITerm A]
        if {$input ne "NULL" && [[$driver getMaster] getName] ne $::tie_cell} {
            set constant [$input getNet]
            $input disconnect
            $input connect $net
            remove_unloaded $constant
            return
        }
    }
    $bterm disconnect
    $bterm connect $net
    remove_unloaded $old
}

proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $net
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]

    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        dict lappend domains [clock_root $inst] $inst
    }
    foreach domain [dict keys $domains] {
        if {![dict exists $::scan_plan $domain]} { error "scan: flops on $domain, which has no chains planned" }
    }

    dict for {domain chains} $::scan_plan {
        set cells [dict get $domains $domain]

        # Core domain chains take vertical strips, west to east, matched to
        # their ports in the same order.
        set by_x [lsort -integer -index 0 [lmap inst $cells { list [lindex [center $inst] 0] $inst }]]
        set ports [lsort -real -index 0 [lmap chain $chains {
            set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
            list [[$pin getBBox] xMin] $chain
        }]]
        set count [llength $chains]
        set total [llength $by_x]
        for {set part 0} {$part < $count} {incr part} {
            set chain [lindex $ports $part 1]
            set first [expr {$total * $part / $count}]
            set last  [expr {$total * ($part + 1) / $count - 1}]
            set order [chain_order [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]]

            # Chains never end on a synchronizer's first stage. The last cell
            # drives the scan output's net to the north edge in every mode, so
            # it is one behind a clock gate where the chain has one: a video
            # register clocked every cycle there took 0.035 mW at idle
            # (route-25).
            set tail [llength $order]
            while {$tail > 0 && [first_stage [lindex $order $tail-1] $domain]} { incr tail -1 }
            if {$tail == 0} { error "scan: chain $chain holds only synchronizer first stages" }
            for {set quiet $tail} {$quiet > 0} {incr quiet -1} {
                set inst [lindex $order $quiet-1]
                if {[gated $inst] && ![first_stage $inst $domain]} break
            }
            if {$quiet > 0} { set tail $quiet }
            set order [concat [lrange $order 0 $tail-2] [lrange $order $tail end] [list [lindex $order $tail-1]]]

            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $order {
                [$inst findITerm SCD] connect $previous
                set previous [connect_output $inst $block]
            }
            drive_port "scan_out\[$chain\]" $previous
            puts "scan: chain $chain on $domain, [llength $order] cells"
        }
    }
}
