# ==============================================================================
# clock.tcl: clock tree walk and delay padding of early branches
# ==============================================================================

# Sourced by cts.tcl. The tree builder balances the branches behind the clock
# gates against the rest of each tree only coarsely (signoff-2: 1.2 ns of core
# clock skew at the slow corner). After the trees are built, each branch whose
# latest sink is early against the clock's latest sink gets delay cells at its
# head, from the root down, until every branch ends within the padding
# threshold of the latest. Padding only adds delay, so the insertion delay
# stays that of the latest branch.

# Cells of the clock network other than sinks: buffers, inverters, clock gates
# and the delay cells that padding adds.
proc clock_tree_cell {master} {
    set name [$master getName]
    return [expr {[string match *clkbuf* $name] || [string match *clkinv* $name] || [string match *dlclkp* $name]
        || [string match *clkdlybuf* $name] || [string match *__buf_* $name] || [string match *__inv_* $name]}]
}

proc is_clock_gate {master} {
    return [string match *dlclkp* [$master getName]]
}

# Register clock pins and the macros' clk0 and clk1 pins are sinks.
proc clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return [regexp {^clk[01]$} $pin] }
    return [expr {$pin eq "CLK" && ![is_clock_gate $master]}]
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
    return NULL
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# insert_buffer returns the new instance; its name serves both databases.
proc inst_name {inst} {
    if {[catch {get_full_name $inst} name]} { set name [$inst getName] }
    return $name
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

# Children of a node: the tree cells and the sinks on its output net. The
# port itself is a node whose net is the port's.
proc node_net {node} {
    if {[string match port:* $node]} {
        return [[[ord::get_db_block] findBTerm [string range $node 5 end]] getNet]
    }
    return [[clock_output $node] getNet]
}

proc walk_node {node} {
    set net [node_net $node]
    set children {}
    set sinks {}
    if {$net eq "NULL"} { return [list $children $sinks] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[clock_sink $iterm]} {
            lappend sinks [pin_name $iterm]
        } elseif {[clock_tree_cell [[$iterm getInst] getMaster]]} {
            lappend children [$iterm getInst]
        }
    }
    return [list $children $sinks]
}

# Latest arrival of the sinks below each node, in ::latest(node), and the
# latest over the whole clock in the return value.
proc measure_node {node} {
    lassign [walk_node $node] children sinks
    set latest -1e9
    foreach pin $sinks {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { error "clock: no arrival at $pin" }
        set latest [expr {max($latest, $arrival)}]
        incr ::sink_count
        if {$arrival < $::earliest} { set ::earliest $arrival }
        if {$arrival > $::latest_arrival} { set ::latest_arrival $arrival; set ::latest_pin $pin }
    }
    set ::direct($node) $latest
    foreach child $children { set latest [expr {max($latest, [measure_node $child])}] }
    set ::latest($node) $latest
    return $latest
}

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# Delay cells and their delay at the slow corner into one clock buffer input,
# a little over the Liberty value so that a head is padded short rather than
# long; the next round measures again.
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.90
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.42
    sky130_fd_sc_hd__clkbuf_1        0.30
}
set pad_threshold 0.12
set pad_round     1.0
set pad_count 0
set padded_heads {}

proc um_location {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Delay cells stand beside the node that they drive, so that each drives a
# short wire; the legalizer settles them.
proc pad_head {node amount} {
    set input [clock_input $node]
    set pin [pin_name $input]
    if {[$input getNet] ne "NULL"} { lappend ::padded_heads [[$input getNet] getName] }
    set location [um_location $node]
    set added 0.0
    foreach {cell delay} $::delay_cells {
        while {$amount - $added >= $delay} {
            set pin [pad_cell $cell $pin $location]
            set added [expr {$added + $delay}]
        }
    }
    # A window wider than the smallest cell takes one more where what is left
    # reaches the given share of it, so that no branch stays early by a
    # whole cell; the branch then ends at most that much past its aim.
    lassign [lrange $::delay_cells end-1 end] cell delay
    if {$amount - $added >= $::pad_round * $delay} {
        set pin [pad_cell $cell $pin $location]
        set added [expr {$added + $delay}]
    }
    return $added
}

proc pad_cell {cell pin location} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name clkpad -net_name clkpad \
        -location $location]
    incr ::pad_count
    return "[inst_name $buffer]/A"
}

# Whether a clock gate stands below a node. A buffer above gates is not
# padded: its gates are, each at its output.
proc gates_below {node} {
    if {![string match port:* $node] && [is_clock_gate [$node getMaster]]} { return 0 }
    lassign [walk_node $node] children sinks
    foreach child $children {
        if {[is_clock_gate [$child getMaster]] || [gates_below $child]} { return 1 }
    }
    return 0
}

# A clock gate is padded behind it instead, so that the delay cells run only
# while the gate is open: each child buffer or gate at its head, and the
# registers on the gate's own net behind a buffer of their own. A delay cell
# there drives one input pin, never the gate's whole net. Its slow edge also
# slows the repeater after it, which drives a whole span, so a child gets
# only part of the room in each round and the next round measures again.
set behind_share 0.85

proc pad_behind_gate {gate amount} {
    lassign [walk_node $gate] children sinks
    set added 0.0
    foreach child $children {
        set added [pad_head $child [expr {$::behind_share * $amount}]]
    }
    if {[llength $sinks]} {
        set added [expr {max($added, [pad_group $gate $sinks $amount])}]
    }
    return $added
}

# Registers that share a driver with padded branches get a buffer at their
# centroid, padded at its head; the buffer itself counts 0.25 ns, so they are
# left as they are when they end less early than that.
set group_least [expr {0.25 + $pad_threshold}]
proc pad_group {node sinks amount} {
    if {$amount < $::group_least} { return 0.0 }
    # A clkbuf_8 on 17 registers reached 159 ps at tt against the 150 ps
    # limit on register clock pins.
    set cell [expr {[llength $sinks] > 8 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    set sx 0.0
    set sy 0.0
    foreach pin $sinks {
        lassign [um_location [[ord::get_db_block] findInst [file dirname $pin]]] x y
        set sx [expr {$sx + $x / [llength $sinks]}]
        set sy [expr {$sy + $y / [llength $sinks]}]
    }
    lappend ::padded_heads [[node_net $node] getName]
    set group [insert_buffer -buffer_cell $cell -load_pins [get_pins $sinks] -buffer_name clkgroup -net_name clkgroup \
        -location [list $sx $sy]]
    set group [[ord::get_db_block] findInst [inst_name $group]]
    incr ::pad_count
    return [expr {0.25 + [pad_head $group [expr {$amount - 0.25}]]}]
}

# A node whose latest sink is earlier than the clock's latest by more than the
# threshold, beyond what its ancestors were given, is padded at its input, or
# at its output if it is a clock gate.
proc pad_node {node target above} {
    # A branch that reaches no sink is left as it is.
    if {$::latest($node) < -1e8} { return }
    set room [expr {$target - $::latest($node) - $above}]
    if {$room > 3.0} { error "clock: branch at [expr {[string match port:* $node] ? $node : [$node getName]}] is [format %.2f $room] ns early" }
    lassign [walk_node $node] children sinks
    if {![string match port:* $node] && $room > $::pad_threshold && ![gates_below $node]} {
        if {[is_clock_gate [$node getMaster]]} {
            set above [expr {$above + [pad_behind_gate $node $room]}]
            set sinks {}
        } else {
            set above [expr {$above + [pad_head $node $room]}]
        }
    }
    # Sinks that share a driver with a later branch, such as the registers
    # beside a nested gate, get a buffer of their own, padded at its head.
    set room [expr {$target - $::direct($node) - $above}]
    if {[llength $sinks] && [llength $children] && $room > $::pad_threshold && $room < 3.0} {
        pad_group $node $sinks $room
    }
    foreach child $children { pad_node $child $target $above }
}

# ------------------------------------------------------------------------------
# Gates lifted off mixed leaves
# ------------------------------------------------------------------------------

# The tree builder hangs the video clocks' gates on the same leaves as
# ungated registers. The gated branches end up to 1.3 ns after those
# registers, and registers that share a leaf with later gates can only be
# delayed behind a group buffer of their own, which switches every video
# cycle (ten of them took 0.18 mW of clk_tx at idle, trial route-25). Each
# gate on such a leaf therefore takes the leaf's input instead: its branch
# starts one level earlier, and the leaf, left with registers alone, is
# padded at its head.
proc lift_gates {port} {
    set lifted 0
    set pending [list port:$port]
    while {[llength $pending]} {
        set pending [lassign $pending node]
        lassign [walk_node $node] children sinks
        set gates {}
        foreach child $children {
            if {[is_clock_gate [$child getMaster]]} { lappend gates $child } else { lappend pending $child }
        }
        foreach gate $gates { lappend pending $gate }
        if {[string match port:* $node] || [is_clock_gate [$node getMaster]] || ![llength $sinks] || ![llength $gates]} continue
        set parent [[clock_input $node] getNet]
        foreach gate $gates {
            set iterm [clock_input $gate]
            $iterm disconnect
            $iterm connect $parent
            incr lifted
        }
    }
    puts "clock: $port $lifted gates lifted off leaves with registers"
}

# ------------------------------------------------------------------------------
# Leaf sizing
# ------------------------------------------------------------------------------

# Leaf buffers of a clock, found from its port: buffers that drive only sinks
# and gates. Trunk cells are left out. At a gate the walk stops if told to.
proc clock_leaves {port stop_at_gates} {
    set leaves {}
    set pending [list port:$port]
    while {[llength $pending]} {
        set pending [lassign $pending node]
        lassign [walk_node $node] children sinks
        if {![string match port:* $node] && ![llength $children] && ![is_clock_gate [$node getMaster]]
                && [string match *clkbuf* [[$node getMaster] getName]] && ![string match clktrunk* [$node getName]]
                && ![string match clkroot* [$node getName]]} {
            lappend leaves $node
        }
        foreach child $children {
            if {[is_clock_gate [$child getMaster]] && $stop_at_gates} continue
            lappend pending $child
        }
    }
    return $leaves
}

# Each leaf takes the smallest clock buffer whose output slew stays within
# the limit at the slow corner. A clkbuf_16 leaf costs 13 uW of internal power
# at the video rate and a clkbuf_4 about a third of that.
proc size_clock_leaves {leaves limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    set open $leaves
    set count [dict create]
    foreach master $sizes {
        foreach leaf $open { $leaf swapMaster [$db findMaster $master] }
        estimate_parasitics -placement
        set over {}
        foreach leaf $open {
            set pin [get_pins "[$leaf getName]/X"]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $limit && $master ne [lindex $sizes end]} {
                lappend over $leaf
            } else {
                dict incr count $master
            }
        }
        set open $over
    }
    foreach {master number} $count { puts [format "clock: %4d leaves as %s" $number $master] }

    # The repairs ahead of the balancing otherwise size them up again.
    set_dont_touch [get_cells [lmap leaf $leaves { $leaf getName }]]
}

# A leaf whose sinks see more than the limit at ss on extracted wires takes
# the next larger clock buffer, and a clkbuf_16 leaf hands the half of its
# sinks beyond its centroid's median to a second clkbuf_16 on its own input
# net. Clock-pin slew reached 150.7 ps at tt at sign-off against the 150 ps
# limit on clkbuf_16 leaves that the flow's extraction read at 0.19 to
# 0.22 ns at ss (trial of release 1.2); the limit of 0.2 ns at ss stands for
# about 137 ps at tt there.
set leaf_slew_limit 0.2
proc leaf_slew {net} {
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [pin_name $iterm]]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $slew
}

proc split_leaf {leaf index} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [[clock_output $leaf] getNet]
    set parent [[clock_input $leaf] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1] $iterm] }
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set sx 0; set sy 0
    foreach sink $moved { incr sx [lindex $sink 0]; incr sy [lindex $sink 1] }
    set name "clksplit_$index"
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    $buffer setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    # The net must not share the buffer's name: sign-off's parasitics lost
    # such nets.
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $output
    foreach sink $moved {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $output
    }
    lappend ::padded_heads [$parent getName] [$net getName]
}

proc size_up_slow_leaves {limit} {
    set db [ord::get_db]
    set larger {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    set sized 0
    set split 0
    foreach port {clk_core clk_rx clk_tx} {
        foreach leaf [clock_leaves $port 0] {
            set master [[$leaf getMaster] getName]
            set net [[clock_output $leaf] getNet]
            if {[leaf_slew $net] <= $limit} continue
            if {[dict exists $larger $master]} {
                $leaf swapMaster [$db findMaster [dict get $larger $master]]
                lappend ::padded_heads [$net getName] [[[clock_input $leaf] getNet] getName]
                incr sized
            } elseif {$master eq "sky130_fd_sc_hd__clkbuf_16"} {
                split_leaf $leaf [incr split]
            }
        }
    }
    global_connect
    puts "clock: [format %.3f $limit] ns of leaf slew: $sized leaves sized up, $split split"
    return [expr {$sized + $split}]
}

proc clock_spread {port corner} {
    set ::sink_count 0
    set ::earliest 1e9
    set ::latest_arrival -1e9
    set ::latest_pin none
    set latest [measure_node port:$port]
    return [list $::sink_count $::earliest $latest]
}

# Padding of the routed trees. Routed wires of some clock nets carry up to
# 2.4 times the capacitance that placement estimates gave them, so the
# branches are padded again on extracted wires: each round extracts with the
# slow corner's rules, pads the early branches beside their heads, and routes
# the changed nets incrementally. The parent net of each padded head loses
# its wires and is routed again.
# The window of each clock: how far short of its latest sink the branches are
# aimed, how early a branch may end before it is padded, the least room for
# which sinks beside later branches get a group buffer of their own, and the
# share of the smallest delay cell that still takes one.
proc pad_routed_clock_trees {rules spef rounds windows} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_spef $spef
        set ::padded_heads {}
        set before $::pad_count
        global_route -start_incremental
        set sized [expr {$round == 1 ? [size_up_slow_leaves $::leaf_slew_limit] : 0}]
        foreach port {clk_core clk_rx clk_tx} {
            array unset ::latest
            array unset ::direct
            lassign [clock_spread $port ss_100C_1v60] count earliest latest
            puts [format "clock: routed %-8s round %d  earliest %.3f  latest %.3f ns  spread %.3f ns at %s" \
                $port $round $earliest $latest [expr {$latest - $earliest}] $::latest_pin]
            lassign [dict get $windows $port] headroom ::pad_threshold ::group_least ::pad_round
            pad_node port:$port [expr {$latest - $headroom}] 0.0
        }
        set added [expr {$::pad_count - $before + $sized}]
        puts "clock: routed round $round added [expr {$added - $sized}] delay cells"
        foreach net_name [lsort -unique $::padded_heads] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_placement
        global_route -end_incremental
        # A round can change heads without adding a cell (a group buffer's
        # input moved), and their wires are gone: route them before stopping.
        if {!$added && ![llength $::padded_heads]} break
        detailed_route
        if {!$added} break
    }
}

proc pad_clock_trees {corner rounds {headroom 0.0}} {
    foreach port {clk_core clk_rx clk_tx} {
        for {set round 1} {$round <= $rounds} {incr round} {
            detailed_placement
            estimate_parasitics -placement
            array unset ::latest
            array unset ::direct
            lassign [clock_spread $port $corner] count earliest latest
            puts [format "clock: %-8s round %d  %5d sinks  earliest %.3f  latest %.3f ns at %s" $port $round $count $earliest $latest $::latest_pin]
            set before $::pad_count
            pad_node port:$port [expr {$latest - $headroom}] 0.0
            puts "clock: $port round $round added [expr {$::pad_count - $before}] delay cells"
            if {$::pad_count == $before} break
        }
        detailed_placement
        estimate_parasitics -placement
        array unset ::latest
        array unset ::direct
        lassign [clock_spread $port $corner] count earliest latest
        puts [format "clock: %-8s padded  %5d sinks  earliest %.3f  latest %.3f ns  spread %.3f ns" $port $count $earliest $latest [expr {$latest - $earliest}]]
    }
}

# The spread of each clock on extracted wires, for the log.
proc report_routed_spread {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    foreach port {clk_core clk_rx clk_tx} {
        array unset ::latest
        array unset ::direct
        lassign [clock_spread $port ss_100C_1v60] count earliest latest
        puts [format "clock: routed %-8s final    earliest %.3f  latest %.3f ns  spread %.3f ns at %s" \
            $port $earliest $latest [expr {$latest - $earliest}] $::latest_pin]
    }
}

# Every cell and net of the clock networks, for holding them through a repair.
proc clock_network {} {
    set cells {}
    set nets {}
    foreach port {clk_core clk_rx clk_tx} {
        set pending [list port:$port]
        while {[llength $pending]} {
            set pending [lassign $pending node]
            set net [node_net $node]
            if {$net eq "NULL"} continue
            lappend nets [$net getName]
            lassign [walk_node $node] children sinks
            foreach child $children {
                lappend cells [$child getName]
                lappend pending $child
            }
        }
    }
    return [list $cells $nets]
}
