# ==============================================================================
# fanout.tcl: buffer trees for the resets and the scan enable
# ==============================================================================

# Sourced by detail.tcl. Left to the electrical repair, the core reset and the
# scan enable became chains of up to 55 buffers of fanout one (recovery missed
# by 2 ns at the clock tree stage). Each such net gets a tree here instead:
# its loads are split in halves across the longer side of their bounding box
# until a group holds at most leaf_size pins (and, at the leaves, lies within
# 400 um of half perimeter), each group gets a buffer at its centre, and the
# group buffers are split the same way with branch_size, up to the driver.
# The tree is kept out of the repair that follows.

proc fanout_location {iterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Splits a list of {name x y} items into groups of at most size items,
# each within a box of at most fanout_span um of half perimeter.
set fanout_span 400.0

proc fanout_split {items size span} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $size && $span_x + $span_y <= $span)} {
        return [list $items]
    }
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_split [lrange $sorted 0 $half-1] $size $span] [fanout_split [lrange $sorted $half end] $size $span]]
}

proc fanout_tree {net_name leaf_size branch_size} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [fanout_location $iterm] x y
        lappend items [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    set loads [llength $items]
    set size $leaf_size
    set cell sky130_fd_sc_hd__buf_8
    set levels 0
    set buffers {}
    while {[llength $items] > $branch_size} {
        set next {}
        # Only leaf groups are bounded in span; above them each level halves the count.
        set span [expr {$levels ? 1e9 : $::fanout_span}]
        foreach group [fanout_split $items $size $span] {
            set sx 0.0
            set sy 0.0
            foreach item $group {
                set sx [expr {$sx + [lindex $item 1] / [llength $group]}]
                set sy [expr {$sy + [lindex $item 2] / [llength $group]}]
            }
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $group { lindex $item 0 }]] \
                -buffer_name fanout -net_name fanout -location [list $sx $sy]]
            set name [get_full_name $buffer]
            lappend buffers $name
            lappend next [list $name/A $sx $sy]
        }
        set items $next
        set size $branch_size
        set cell sky130_fd_sc_hd__buf_12
        incr levels
    }
    puts "fanout: $net_name, $loads loads, [llength $buffers] buffers in $levels levels"
    return $buffers
}

# Every signal net with more than min_loads loads (the reset muxes' outputs
# and the scan enable), and each net into the clock gates' test enables with
# more than leaf_size loads (test mode, which the repairs see as a constant
# and grew into chains of weak buffers).
proc fanout_trees {min_loads leaf_size branch_size} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SCE]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > $leaf_size && [$net getName] ni $names} { lappend names [$net getName] }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $min_loads} continue
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk0 clk1}} { set clock 1; break }
        }
        if {!$clock && [$net getName] ni $names} { lappend names [$net getName] }
    }
    set buffers {}
    foreach name $names {
        set buffers [concat $buffers [fanout_tree $name $leaf_size $branch_size]]
    }
    return $buffers
}
