# ==============================================================================
# trunk.tcl: the core clock's gates at the entry and its designed trunk
# ==============================================================================

# Sourced by detail.tcl (gates at the entry) and cts.tcl (trunks). The plan is
# the specification's section 14: every clock gate whose branch leaves the
# entry stands in rows beside the clk_core pin; root buffers there, driven
# by the pin alone, drive them; each gate's branch runs as a chain of clkbuf_16 repeaters along
# the band and the channels to a tap beside its loads; the tree builder builds
# only below the taps. Gates, sinks, macros and channels are found by query,
# so the script follows the floorplan and the netlist as they stand.

set trunk_cell     sky130_fd_sc_hd__clkbuf_16
# The SRAM gates' roots are clkbuf_8, since the SRAM branches end no later
# than the units'. The free branch runs at idle and is padded about 1.5 ns
# late at its head, so its one repeater, beside the roots, is a clkbuf_4.
set sram_root_cell  sky130_fd_sc_hd__clkbuf_8
set free_cell       sky130_fd_sc_hd__clkbuf_4
set trunk_span     [expr {[info exists ::env(TRUNK_SPAN)] ? $::env(TRUNK_SPAN) : 1700.0}]
set trunk_min      300.0
set macro_margin   4.0
set gate_pitch     20.0

proc trunk_block {} { return [ord::get_db_block] }
proc trunk_dbu {} { return [[trunk_block] getDefUnits] }
proc trunk_um {value} { return [expr {double($value) / [trunk_dbu]}] }

proc trunk_name {object} { return [string map {\\ {}} [$object getName]] }

proc trunk_center {box} {
    return [list [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc trunk_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Floorplan queries
# ------------------------------------------------------------------------------

# Macro outlines, each widened by the margin, in microns.
proc trunk_macro_boxes {} {
    set boxes {}
    foreach inst [[trunk_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[trunk_um [$box xMin]] - $::macro_margin}] [expr {[trunk_um [$box yMin]] - $::macro_margin}] \
                            [expr {[trunk_um [$box xMax]] + $::macro_margin}] [expr {[trunk_um [$box yMax]] + $::macro_margin}]]
    }
    return $boxes
}

# The free lines between macros: horizontal ones at the middle of each gap
# between macro rows (and between the macros and the core's south and north
# edges), vertical ones at the middle of each gap between the core's west and
# east edges and the macro columns, and beside the macros of the band.
proc trunk_channels {} {
    set core [[trunk_block] getCoreArea]
    set lx [trunk_um [$core xMin]]; set ly [trunk_um [$core yMin]]
    set ux [trunk_um [$core xMax]]; set uy [trunk_um [$core yMax]]
    set ys [list $ly $uy]
    set xs [list $lx $ux]
    foreach box [trunk_macro_boxes] {
        lassign $box bx0 by0 bx1 by1
        lappend ys $by0 $by1
        lappend xs $bx0 $bx1
    }
    set ys [lsort -real -unique $ys]
    set xs [lsort -real -unique $xs]
    set lines_y {}
    foreach a [lrange $ys 0 end-1] b [lrange $ys 1 end] {
        if {$b - $a > 20.0} { lappend lines_y [expr {($a + $b) / 2.0}] }
    }
    set lines_x {}
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        if {$b - $a > 20.0} { lappend lines_x [expr {($a + $b) / 2.0}] }
    }
    return [list [lsort -real -unique $lines_x] [lsort -real -unique $lines_y]]
}

proc trunk_point_clear {x y} {
    set core [[trunk_block] getCoreArea]
    if {$x < [trunk_um [$core xMin]] || $x > [trunk_um [$core xMax]] || $y < [trunk_um [$core yMin]] || $y > [trunk_um [$core yMax]]} {
        return 0
    }
    foreach box $::trunk_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 0 }
    }
    return 1
}

proc trunk_clear_segment {x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int($length / 10.0))}]
    for {set i 0} {$i <= $steps} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
        if {![trunk_point_clear $x $y]} { return 0 }
    }
    return 1
}

# The shortest path of at most five Manhattan legs from a gate to a tap that
# keeps clear of every macro: up or down to a channel line, along it to a
# vertical line, along that to the tap's height, and across to the tap.
proc trunk_path {x0 y0 x1 y1} {
    lassign $::trunk_lines lines_x lines_y
    set best {}
    set best_length 1e12
    foreach yc [lsort -unique [concat $lines_y [list $y0 $y1]]] {
        foreach xv [lsort -unique [concat $lines_x [list $x0 $x1]]] {
            set points [list [list $x0 $y0] [list $x0 $yc] [list $xv $yc] [list $xv $y1] [list $x1 $y1]]
            set length 0.0
            set clear 1
            foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
                lassign $a ax ay
                lassign $b bx by
                set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
                if {$length >= $best_length} { set clear 0; break }
                if {![trunk_clear_segment $ax $ay $bx $by]} { set clear 0; break }
            }
            if {$clear} {
                set best $points
                set best_length $length
            }
        }
    }
    if {![llength $best]} { error "trunk: no clear path from ($x0, $y0) to ($x1, $y1)" }
    return [list $best $best_length]
}

# The point at a given length along a path.
proc trunk_point_at {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $leg || $leg == 0.0 && $distance <= 0.0} {
            if {$leg == 0.0} { return [list $ax $ay] }
            set share [expr {$distance / $leg}]
            return [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
        }
        set distance [expr {$distance - $leg}]
    }
    return [lindex $points end]
}

# ------------------------------------------------------------------------------
# Gates at the entry
# ------------------------------------------------------------------------------

# The entry gates are the clock gates on the clk_core net itself: the units'
# root gates and the SRAM port gates, whose outputs reach the macros' clk0 and
# clk1 pins. Gates below them (register groups, capture) stay with their loads.
proc trunk_entry_gates {} {
    set net [trunk_clock_net]
    set gates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { lappend gates $inst }
    }
    return $gates
}

# The net that the entry's gates take before the roots stand: the pin's own.
proc trunk_clock_net {} {
    return [[[trunk_block] findBTerm clk_core] getNet]
}

proc trunk_gate_output {gate} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "trunk: gate [trunk_name $gate] has no output"
}

# A macro clock pin among a net's loads, or none.
proc trunk_macro_pin {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [regexp {^clk[01]$} [[$iterm getMTerm] getName]]} { return $iterm }
    }
    return NULL
}

# Where a gate's branch is tapped: just outside the macro edge that carries
# the macro's clock pin, or at the centroid of the gate's other loads.
proc trunk_tap_point {net} {
    set pin [trunk_macro_pin $net]
    if {$pin ne "NULL"} {
        lassign [trunk_center [$pin getBBox]] px py
        set box [[$pin getInst] getBBox]
        set gaps [list [expr {$px - [trunk_um [$box xMin]]}] w [expr {[trunk_um [$box xMax]] - $px}] e \
                       [expr {$py - [trunk_um [$box yMin]]}] s [expr {[trunk_um [$box yMax]] - $py}] n]
        set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
        set out 15.0
        switch $side {
            w { return [list [expr {[trunk_um [$box xMin]] - $out}] $py] }
            e { return [list [expr {[trunk_um [$box xMax]] + $out}] $py] }
            s { return [list $px [expr {[trunk_um [$box yMin]] - $out}]] }
            n { return [list $px [expr {[trunk_um [$box yMax]] + $out}]] }
        }
    }
    set sx 0.0; set sy 0.0; set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + [trunk_um $x]}]
        set sy [expr {$sy + [trunk_um $y]}]
        incr count
    }
    if {!$count} { error "trunk: net [trunk_name $net] has no loads" }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc trunk_entry_point {} {
    set pin [lindex [[[trunk_block] findBTerm clk_core] getBPins] 0]
    lassign [trunk_center [$pin getBBox]] x y
    set core [[trunk_block] getCoreArea]
    return [list $x [trunk_um [$core yMin]]]
}

# The units' gates stand in one row next to the clk_core pin, 12 um apart,
# behind one clkbuf_16 root. The SRAM gates stand in two rows above, 20 um
# apart, behind clkbuf_8 roots. Each row is ordered by the x of
# the gates' taps, so that the branches leave it without crossing.
proc place_entry_gates {} {
    lassign [trunk_entry_point] entry_x entry_y
    set unit_order {}
    set macro_order {}
    foreach gate [trunk_entry_gates] {
        set net [trunk_gate_output $gate]
        lassign [trunk_tap_point $net] tx ty
        if {[trunk_class $net] eq "unit"} {
            lappend unit_order [list $tx [trunk_name $gate] $gate]
        } else {
            lappend macro_order [list $tx [trunk_name $gate] $gate]
        }
    }
    set placed {}
    foreach {order rows pitch} [list \
            $unit_order [list [expr {$entry_y + 22 * 2.72}]] 12.0 \
            $macro_order [list [expr {$entry_y + 26 * 2.72}] [expr {$entry_y + 30 * 2.72}]] $::gate_pitch] {
        set order [lsort -real -index 0 $order]
        set columns [expr {([llength $order] + [llength $rows] - 1) / [llength $rows]}]
        set x0 [expr {$entry_x - $pitch * ($columns - 1) / 2.0}]
        set index 0
        foreach item $order {
            set gate [lindex $item 2]
            set x [expr {$x0 + $pitch * ($index / [llength $rows])}]
            set y [lindex $rows [expr {$index % [llength $rows]}]]
            $gate setLocation [expr {round($x * [trunk_dbu])}] [expr {round($y * [trunk_dbu])}]
            $gate setPlacementStatus PLACED
            lappend placed $gate
            incr index
        }
    }
    detailed_placement
    foreach gate $placed { $gate setPlacementStatus FIRM }
    puts [format "trunk: %d unit gates in a row at the clk_core pin (x %.1f um), %d SRAM gates in two rows above" \
        [llength $unit_order] $entry_x [llength $macro_order]]
    return $placed
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

proc trunk_insert {pins location {cell ""}} {
    if {$cell eq ""} { set cell $::trunk_cell }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clktrunk -net_name clktrunk \
        -location $location]
    set name [expr {[catch {get_full_name $buffer} full] ? [$buffer getName] : $full}]
    return [[trunk_block] findInst $name]
}

# One branch: a repeater beside the gate, then stages repeaters at equal
# spacing along the path, the last of them the tap. Built from the tap back
# to the gate, each new repeater driving the one before it.
# Loads as {x y pin} in microns.
proc trunk_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [trunk_center [$iterm getBBox]] x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $loads
}

# Groups of at most count loads within span (half perimeter), by halving the
# loads along the longer side of their box.
proc trunk_clusters {loads {count 16} {span 300.0}} {
    set lx 1e9; set ly 1e9; set ux -1e9; set uy -1e9
    foreach load $loads {
        lassign $load x y
        set lx [expr {min($lx, $x)}]; set ux [expr {max($ux, $x)}]
        set ly [expr {min($ly, $y)}]; set uy [expr {max($uy, $y)}]
    }
    if {[llength $loads] <= $count && ($ux - $lx) + ($uy - $ly) <= $span} { return [list $loads] }
    set axis [expr {$ux - $lx > $uy - $ly ? 0 : 1}]
    set loads [lsort -real -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    return [concat [trunk_clusters [lrange $loads 0 $half-1] $count $span] [trunk_clusters [lrange $loads $half end] $count $span]]
}

# Leaf buffers: a branch whose loads are many or spread (the port registers
# along a macro edge, the free branch's registers across the band) gets a
# clkbuf_16 at the centroid of each cluster, driven straight from the last
# span of its trunk: one level where the tree builder made two or three.
proc trunk_leaves {net} {
    set loads [trunk_loads $net]
    set clusters [trunk_clusters $loads]
    if {[llength $clusters] < 2} { return {} }
    set leaves {}
    foreach group $clusters {
        set sx 0.0; set sy 0.0
        foreach load $group { set sx [expr {$sx + [lindex $load 0]}]; set sy [expr {$sy + [lindex $load 1]}] }
        lappend leaves [trunk_insert [get_pins [lmap load $group { lindex $load 2 }]] \
            [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]]
    }
    return $leaves
}

# A chain of repeaters from a start point to the tap along the path, the last
# of them at the tap unless leaves stand there, then one beside the start.
proc trunk_chain {loads points length stages start leaves {cell ""}} {
    set repeaters {}
    set pins [get_pins $loads]
    set last [expr {[llength $leaves] ? $stages - 1 : $stages}]
    for {set stage $last} {$stage >= 1} {incr stage -1} {
        set repeater [trunk_insert $pins [trunk_point_at $points [expr {$length * $stage / double($stages)}]] $cell]
        lappend repeaters $repeater
        set pins [get_pins "[$repeater getName]/A"]
    }
    lappend repeaters [trunk_insert $pins $start $cell]
    return $repeaters
}

proc build_trunk {gate stages} {
    set net [trunk_gate_output $gate]
    lassign [trunk_tap_point $net] tx ty
    set leaves {}
    if {[trunk_class $net] ne "unit"} { set leaves [trunk_leaves $net] }
    set loads [lmap load [trunk_loads $net] { lindex $load 2 }]
    lassign [$gate getLocation] gx gy
    set gx [trunk_um $gx]; set gy [trunk_um $gy]
    lassign [trunk_path $gx $gy $tx $ty] points length
    set repeaters [trunk_chain $loads $points $length $stages [list [expr {$gx + 8.0}] $gy] $leaves]
    set tap [lindex $repeaters 0]
    return [list $tap [concat $leaves [lreverse $repeaters]] $length]
}

# Stage counts: the branches to the SRAM write ports (clk0) all get the
# count that keeps the longest of them within the span, and so do the
# branches to the read ports (clk1); a unit branch gets as many as its own
# length needs at that span, since the tree below its tap adds its levels. A
# branch shorter than trunk_min gets none.
proc trunk_class {net} {
    set pin [trunk_macro_pin $net]
    if {$pin ne "NULL"} { return [expr {[[$pin getMTerm] getName] eq "clk0" ? "write" : "read"}] }
    if {[trunk_capture $net]} { return read }
    return unit
}

# A capture branch clocks registers whose data come from a macro's outputs;
# it counts with the read ports, whose edge it follows.
proc trunk_capture {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set d [[$iterm getInst] findITerm D]
        if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
        set driver [trunk_driver [$d getNet]]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

proc build_core_trunks {} {
    set ::trunk_boxes [trunk_macro_boxes]
    set ::trunk_lines [trunk_channels]
    set block [trunk_block]
    lassign [trunk_entry_point] entry_x entry_y
    set root_y [expr {$entry_y + 15 * 2.72}]
    # The port's driver (the port model's buf_4) drives the roots and the
    # free branch's first repeater alone: a clkbuf_16 root for the units'
    # gates, clkbuf_8 roots for the SRAM gates (below), so that its net
    # carries four inputs and their short wires. On the pin's own net with
    # the gates on it, 17 loads and 0.13 pF, the port model gave every gate
    # and root 0.56 ns of transition at ss and the root buffers took 0.55 ns
    # (trial route-45); a clkbuf_16 beside the pin that drove them drew
    # 0.047 mW at idle (run signoff-15).
    set pin_net [[$block findBTerm clk_core] getNet]
    set clk_net [trunk_clock_net]
    set entry_gates [trunk_entry_gates]
    set all_repeaters {}
    set taps {}
    set ::trunk_table {}

    # The free branch: the loads of clk_core that are not gates (enable
    # registers, synchronizers, wake registers). They stand beside the entry
    # and get a branch of their own to their centroid, so that the pin's
    # net carries only the gates and roots.
    set far {}
    set sx 0.0; set sy 0.0
    foreach iterm [$clk_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set x [trunk_um $x]; set y [trunk_um $y]
        lappend far "[$inst getName]/[[$iterm getMTerm] getName]"
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    if {[llength $far]} {
        set tx [expr {$sx / [llength $far]}]
        set ty [expr {$sy / [llength $far]}]
        lassign [trunk_path $entry_x $root_y $tx $ty] points length
        # The free registers lie in a few groups across the band; the tree
        # builder builds below one clkbuf_4 beside the roots, which then
        # drives the builder's leaves itself (merge_tree_roots). The branch
        # is padded about 1.5 ns late at its head, so the clkbuf_16 span to
        # a tap at the registers' centroid bought nothing but 27 uW at idle
        # (trial idle-1, run power-3).
        set free_repeaters [trunk_chain $far $points $length 0 [list $entry_x [expr {$root_y + 2.72}]] {} $::free_cell]
        lappend taps [lindex $free_repeaters 0]
        lappend all_repeaters {*}$free_repeaters
        lappend ::trunk_table [list free [llength $free_repeaters] $length]
    }

    # Root buffers after the clk_core pin: one clkbuf_16 for the units'
    # gates, whose branches are the deepest and end latest, and clkbuf_8
    # roots for the SRAM gates, each driving at most 24 of them along the
    # SRAM rows. Without the pin buffer of trial route-46 the SRAM branches
    # lose a stage and end no later than the units', so the smaller roots
    # cost no insertion delay and save 7 uW each at idle (trials idle-2 and
    # idle-4).
    set loads {}
    set unit_loads {}
    foreach iterm [$clk_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $all_repeaters $inst] >= 0} continue
        lassign [$inst getLocation] x y
        if {[string match *dlclkp* [[$inst getMaster] getName]] && [trunk_class [trunk_gate_output $inst]] eq "unit"} {
            lappend unit_loads [list [trunk_um $x] "[$inst getName]/[[$iterm getMTerm] getName]"]
            continue
        }
        lappend loads [list [trunk_um $x] "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set roots {}
    if {[llength $unit_loads]} {
        set sum 0.0
        foreach load $unit_loads { set sum [expr {$sum + [lindex $load 0]}] }
        set root [insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins [lmap load $unit_loads { lindex $load 1 }]] \
            -buffer_name clkroot -net_name clkroot -location [list [expr {$sum / [llength $unit_loads]}] [expr {$root_y + 4 * 2.72}]]]
        lappend roots [$block findInst [expr {[catch {get_full_name $root} full] ? [$root getName] : $full}]]
    }
    set loads [lsort -real -index 0 $loads]
    set groups [expr {([llength $loads] + 23) / 24}]
    set size [expr {$groups ? int(ceil([llength $loads] / double($groups))) : 1}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set sum 0.0
        foreach load $group { set sum [expr {$sum + [lindex $load 0]}] }
        set root [insert_buffer -buffer_cell $::sram_root_cell -load_pins [get_pins [lmap load $group { lindex $load 1 }]] \
            -buffer_name clkroot -net_name clkroot -location [list [expr {$sum / [llength $group]}] $root_y]]
        lappend roots [$block findInst [expr {[catch {get_full_name $root} full] ? [$root getName] : $full}]]
    }
    set ::trunk_roots $roots

    # Branch lengths, and the stage count of each class.
    set branches {}
    array set longest {write 0.0 read 0.0}
    foreach gate $entry_gates {
        set net [trunk_gate_output $gate]
        lassign [trunk_tap_point $net] tx ty
        lassign [$gate getLocation] gx gy
        lassign [trunk_path [trunk_um $gx] [trunk_um $gy] $tx $ty] points length
        set class [trunk_class $net]
        lappend branches [list $gate $class $length]
        if {$class ne "unit"} { set longest($class) [expr {max($longest($class), $length)}] }
    }
    foreach class {write read} {
        set class_stages($class) [expr {max(1, int(ceil($longest($class) / $::trunk_span)))}]
    }

    foreach item $branches {
        lassign $item gate class length
        if {$class eq "unit"} {
            if {$length < $::trunk_min} {
                lappend taps $gate
                lappend ::trunk_table [list [trunk_name $gate] 0 $length]
                continue
            }
            set stages [expr {max(1, int(ceil($length / $::trunk_span)))}]
        } else {
            set stages $class_stages($class)
        }
        lassign [build_trunk $gate $stages] tap repeaters length
        lappend all_repeaters {*}$repeaters
        lappend taps $tap
        lappend ::trunk_table [list [trunk_name $gate] [expr {$stages + 1}] $length]
    }

    detailed_placement
    foreach inst [concat $roots $all_repeaters] { $inst setPlacementStatus FIRM }
    set ::trunk_repeaters [concat $roots $all_repeaters]
    set ::trunk_taps $taps

    # The roots' nets are left open to the padding of section 14, which puts
    # delay cells ahead of early entry gates.
    set trunk_nets {}
    foreach inst $all_repeaters {
        if {[lsearch -exact $taps $inst] < 0} { lappend trunk_nets [trunk_gate_output $inst] }
    }
    set ::trunk_nets $trunk_nets

    puts [format "trunk: %d roots, %d repeaters, %d taps; write branches %d repeaters (longest %.0f um), read branches %d (longest %.0f um)" \
        [llength $roots] [llength $all_repeaters] [llength $taps] [expr {$class_stages(write) + 1}] $longest(write) \
        [expr {$class_stages(read) + 1}] $longest(read)]
    foreach row [lsort -index 0 $::trunk_table] {
        puts [format "trunk:   %-32s %2d repeaters  %7.0f um" {*}$row]
    }
    return $taps
}

# Nets for the tree builder: every tap's net, every gated net below the entry
# gates, and the video clocks' port and gated nets. The trunk's own nets are
# not listed, so the tree builder leaves them as they stand.
# A tap with at most 32 loads within 300 um (half perimeter) drives them
# itself, without a tree builder's root and leaf level below it.
proc trunk_small {net} {
    set loads 0
    set lx 1e9; set ly 1e9; set ux -1e9; set uy -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        lassign [trunk_center [$iterm getBBox]] x y
        set lx [expr {min($lx, $x)}]; set ux [expr {max($ux, $x)}]
        set ly [expr {min($ly, $y)}]; set uy [expr {max($uy, $y)}]
    }
    return [expr {$loads <= 32 && ($ux - $lx) + ($uy - $ly) <= 300.0}]
}

proc trunk_drives_leaves {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[lsearch -exact $::trunk_repeaters [$iterm getInst]] < 0} { return 0 }
    }
    return 1
}

proc trunk_tree_nets {} {
    set nets {}
    set ::trunk_direct 0
    foreach tap $::trunk_taps {
        set net [trunk_gate_output $tap]
        if {![string match *dlclkp* [[$tap getMaster] getName]] && ([trunk_small $net] || [trunk_drives_leaves $net])} {
            incr ::trunk_direct
            continue
        }
        lappend nets $net
    }
    set entry [trunk_entry_gates_now]
    foreach inst [[trunk_block] getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        if {[lsearch -exact $entry $inst] >= 0} continue
        lappend nets [trunk_gate_output $inst]
    }
    foreach port {clk_rx clk_tx} { lappend nets [[[trunk_block] findBTerm $port] getNet] }
    set names {}
    set ::trunk_tree {}
    foreach net $nets {
        if {[llength [$net getITerms]] > 1} {
            lappend names [$net getName]
            lappend ::trunk_tree $net
        }
    }
    return [lsort -unique $names]
}

# After the trunk, the entry gates are those that the root buffer drives.
proc trunk_entry_gates_now {} {
    set gates {}
    set nets [lmap root $::trunk_roots { trunk_gate_output $root }]
    lappend nets [trunk_clock_net]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match *dlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
        }
    }
    return $gates
}

# The trunk's cells and nets keep their places and sizes through the repairs;
# its nets take a rule of twice the spacing. Twice the width as well added
# area capacitance, which the clkbuf_16 drivers feel more than the halved
# resistance, and crowded the band so that one 1.25 mm span routed 2.28 mm.
proc fix_core_trunks {} {
    if {[catch {create_ndr -name CLK_TRUNK -spacing {met1:met4 *2}} message]} {
        puts "trunk: rule not created: $message"
    }
    foreach net $::trunk_nets { assign_ndr -ndr CLK_TRUNK -net [$net getName] }
    set_dont_touch [get_cells [lmap inst $::trunk_repeaters { $inst getName }]]
    set_dont_touch [get_nets [lmap net $::trunk_nets { $net getName }]]

    # Taps that drive leaves, and the leaves' own nets, are kept from the
    # repairs' load buffers too; the tree builder's nets stay open.
    set kept {}
    foreach inst $::trunk_repeaters {
        if {[lsearch -exact $::trunk_roots $inst] >= 0} continue
        set net [trunk_gate_output $inst]
        if {[lsearch -exact $::trunk_nets $net] >= 0} continue
        if {[lsearch -exact $::trunk_tree $net] >= 0} continue
        lappend kept [$net getName]
    }
    if {[llength $kept]} { set_dont_touch [get_nets $kept] }
    puts "trunk: [llength $kept] tap and leaf nets kept from repair"
}

# The tree builder puts a root buffer of its own at the driver of each net that
# it builds on. Where a tap repeater drives nothing but that buffer, the two
# stand side by side in series, so the builder's root is taken out and the tap
# drives the tree's next level itself.
proc merge_tree_roots {} {
    set removed {}
    foreach tap $::trunk_taps {
        if {[string match *dlclkp* [[$tap getMaster] getName]]} continue
        set loads {}
        foreach iterm [[trunk_gate_output $tap] getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[string match clkbuf_0_* [$load getName]] && [string match *clkbuf* [[$load getMaster] getName]]} {
            lappend removed [$load getName]
        }
    }
    if {[llength $removed]} { remove_buffers [get_cells $removed] }
    puts "trunk: [llength $removed] tree roots beside taps taken out"
    return [llength $removed]
}

# The trunk's cells, and the nets that its repeaters, taps and leaves drive,
# are dont_touch through the repairs; the padding alone opens them. The
# roots' nets stay open, since padding puts delay cells ahead of gates there.
proc trunk_dont_touch {keep} {
    set cells [get_cells -quiet {clkroot* clktrunk*}]
    set nets {}
    foreach cell $cells {
        if {[string match clkroot* [get_name $cell]]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend nets [get_nets -of_objects $pin]
        }
    }
    if {$keep} {
        set_dont_touch $cells
        set_dont_touch $nets
    } else {
        unset_dont_touch $cells
        unset_dont_touch $nets
    }
}

# A trunk net whose far end is over the slew limit on extracted wires gets a
# repeater at its middle, and the changed nets are routed again. A span that
# only routed a little longer than planned keeps its stage count: the
# repeater would add about 0.3 ns to the far write branches. The repeater stands halfway between the
# span's ends, which serves a detour less well than a straight route.
proc split_slow_spans {rules spef limit} {
    set block [trunk_block]
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    set slow {}
    foreach cell [get_cells -quiet clktrunk*] {
        set pin [get_pins -quiet "[get_name $cell]/A"]
        if {$pin eq ""} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set net [[[$block findInst [get_name $cell]] findITerm A] getNet]
        set length [expr {[$net getWire] eq "NULL" || [llength [$net getITerms]] != 2 ? 0.0 : [trunk_um [[$net getWire] getLength]]}]
        if {$slew > $limit} { lappend slow [list [get_name $cell] $slew $length] }
    }
    if {![llength $slow]} {
        puts "trunk: no span over [format %.2f $limit] ns of slew"
        return 0
    }
    global_route -start_incremental
    foreach item $slow {
        lassign $item name slew length
        set load [$block findInst $name]
        set net [[$load findITerm A] getNet]
        set driver [trunk_driver $net]
        lassign [$load getLocation] lx ly
        lassign [[$driver getInst] getLocation] dx dy
        set middle [list [trunk_um [expr {($lx + $dx) / 2}]] [trunk_um [expr {($ly + $dy) / 2}]]]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set repeater [trunk_insert [get_pins "$name/A"] $middle]
        $repeater setPlacementStatus PLACED
        puts [format "trunk: span into %s (%.0f um routed, %.3f ns of slew) split at (%.0f, %.0f)" $name $length $slew {*}$middle]
    }
    detailed_placement
    foreach cell [get_cells clktrunk*] { [$block findInst [get_name $cell]] setPlacementStatus FIRM }
    global_route -end_incremental
    detailed_route
    return [llength $slow]
}
