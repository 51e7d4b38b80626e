# ==============================================================================
# spares.tcl: spare cell groups for metal-only changes
# ==============================================================================

# Sourced by detail.tcl, which reads the areas from the guides of global
# placement, and by route.tcl, which places the groups. The plan is the
# specification's section 18: groups of the mix below on a regular pattern
# over the areas that hold logic, each area tiled so that no point of it is
# farther than the reach from a group's centre.

set spare_reach 230.0
set spare_prefix spare

# Cell mix of one group
set spare_mix {
    nand2_a sky130_fd_sc_hd__nand2_2
    nand2_b sky130_fd_sc_hd__nand2_2
    nor2_a  sky130_fd_sc_hd__nor2_2
    nor2_b  sky130_fd_sc_hd__nor2_2
    inv_a   sky130_fd_sc_hd__inv_2
    inv_b   sky130_fd_sc_hd__inv_2
    buf_a   sky130_fd_sc_hd__buf_2
    buf_b   sky130_fd_sc_hd__buf_4
    mux_a   sky130_fd_sc_hd__mux2_2
    mux_b   sky130_fd_sc_hd__mux2_2
    xor_a   sky130_fd_sc_hd__xor2_2
    aoi_a   sky130_fd_sc_hd__a21oi_2
    oai_a   sky130_fd_sc_hd__o21ai_2
    dff_a   sky130_fd_sc_hd__dfrtp_2
    sdff_a  sky130_fd_sc_hd__sdfrtp_2
}
set spare_tie_cell sky130_fd_sc_hd__conb_1

proc spare_um {value} { return [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }
proc spare_dbu {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Logic stands in the band between the bank columns, as wide as the unit
# guides and as tall as the core; in the configuration guide at the south
# middle, which takes two groups of its own; in the
# edge strips between the core's west and east edges and the columns, where
# the video logic and the macros' outer pin drivers stand; and in the
# channels of each column, between neighbouring banks and between the end
# banks and the core's edges, where the capture, write port and video port
# registers stand. The areas follow from the guides and macros.
proc spare_areas {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
    lassign $core_box core_x0 core_y0 core_x1 core_y1
    set areas {}
    set config {}
    set units {}
    foreach region [$block getRegions] {
        set name [$region getName]
        if {$name in {rx_video tx_video}} continue
        foreach box [$region getBoundaries] {
            set edges [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
            if {$name eq "config"} { set config $edges; continue }
            if {$units eq ""} { set units $edges; continue }
            lassign $units x0 y0 x1 y1
            lassign $edges u0 v0 u1 v1
            set units [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
        }
    }
    if {$config eq "" || $units eq ""} { error "spares: unit and configuration guides not found" }
    lappend areas config $config
    lassign $units x0 y0 x1 y1
    lappend areas band [list $x0 $core_y0 $x1 $core_y1]

    set middle [expr {($core_x0 + $core_x1) / 2}]
    set columns [dict create west {} east {}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_bank* [$inst getName]]} continue
        set box [$inst getBBox]
        set side [expr {[spare_um [$box xMax]] < $middle ? "west" : "east"}]
        dict lappend columns $side [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
    foreach side {west east} {
        set boxes [lsort -real -index 1 [dict get $columns $side]]
        lassign [lindex $boxes 0] column_x0 - column_x1
        if {$side eq "west"} {
            lappend areas west_edge [list $core_x0 $core_y0 $column_x0 $core_y1]
        } else {
            lappend areas east_edge [list $column_x1 $core_y0 $core_x1 $core_y1]
        }
        set floor $core_y0
        foreach box $boxes {
            lassign $box - y0 - y1
            lappend areas "${side}_channel" [list $column_x0 $floor $column_x1 $y0]
            set floor $y1
        }
        lappend areas "${side}_channel" [list $column_x0 $floor $column_x1 $core_y1]
    }
    return $areas
}

# A tile centre that falls on a macro moves to the nearest point 15 um
# outside the macro's edge.
proc spare_clear_of_macros {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]] x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] [expr {$x0 - 15}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 15}] $y] \
                        [list [expr {$y - $y0}] $x [expr {$y0 - 15}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 15}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    return [list $x $y]
}

proc write_spare_areas {areas path} {
    set channel [open $path w]
    puts $channel "# Generated by flow/spares.tcl in the placement stage; the route stage reads it."
    puts $channel [list set spare_areas $areas]
    close $channel
}

# Tiles of an area: the fewest whose centre reaches every point of its tile,
# in Manhattan distance, within the reach.
proc spare_tiles {box reach} {
    lassign $box x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set nx 1} {$nx <= 20} {incr nx} {
        for {set ny 1} {$ny <= 20} {incr ny} {
            if {$width / $nx / 2.0 + $height / $ny / 2.0 > $reach} continue
            if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} { set best [list $nx $ny] }
        }
    }
    lassign $best nx ny
    set centres {}
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            lappend centres [list [expr {$x0 + ($i + 0.5) * $width / $nx}] [expr {$y0 + ($j + 0.5) * $height / $ny}]]
        }
    }
    return $centres
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Each group has one tie cell whose low output holds every input of the group.
# Gates, buffers and the tie cell are dont_touch, so repair neither uses nor
# moves them; the flops are left free, because the tree builder stops on a
# dont_touch register. All are legalized next to the centre and then held.
proc place_spare_groups {areas} {
    set block [ord::get_db_block]
    set created {}
    set held {}
    set ties {}
    set count 0
    set groups {}
    set numbers [dict create]
    foreach {area box} $areas {
        foreach centre [spare_tiles $box $::spare_reach] {
            lassign [spare_clear_of_macros {*}$centre] cx cy
            dict incr numbers $area
            set group [format "%s_%s_%d" $::spare_prefix $area [dict get $numbers $area]]
            set tie_master [[ord::get_db] findMaster $::spare_tie_cell]
            set tie [odb::dbInst_create $block $tie_master ${group}_tie]
            set low [odb::dbNet_create $block ${group}_low]
            [$tie findITerm LO] connect $low
            lappend ties $low
            set members [list $tie]
            foreach {role cell} $::spare_mix {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${group}_$role]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        $iterm connect $low
                    }
                }
                lappend members $inst
            }
            foreach inst $members {
                $inst setLocation [spare_dbu $cx] [spare_dbu $cy]
                $inst setPlacementStatus PLACED
                lappend created $inst
                if {![string match *dff_* [$inst getName]]} { lappend held $inst }
            }
            lappend groups [list $group $area $cx $cy]
            incr count
        }
    }
    global_connect

    # The design's cells are held while the spares are legalized, so that
    # the spares take free sites next to their centres and move no cell of
    # the design.
    set held_status [dict create]
    set is_spare [dict create]
    foreach inst $created { dict set is_spare [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_spare [$inst getName]]} {
            dict set held_status [$inst getName] PLACED
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    foreach name [dict keys $held_status] {
        [$block findInst $name] setPlacementStatus PLACED
    }
    foreach inst $created { $inst setPlacementStatus FIRM }
    set_dont_touch [lmap inst $held { $inst getName }]
    set_dont_touch [lmap net $ties { $net getName }]
    puts [format "spares: %d groups of %d cells and a tie cell, %d cells, reach %.0f um" \
        $count [expr {[llength $::spare_mix] / 2}] [llength $created] $::spare_reach]
    foreach item $groups {
        lassign $item group area cx cy
        puts [format "spares: %-22s %-14s centre (%7.1f, %7.1f)" $group $area $cx $cy]
    }
    return $created
}
