# ==============================================================================
# utilization.tcl: cell and macro area over core area
# ==============================================================================

source [file join [file dirname [info script]] .. flow cells.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]

set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "build/flow/1_floorplan.def"}]
set layout_def    [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/flow/6_final.def"}]
set target    46.0
set tolerance 1.0

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    if {![file exists $lef]} {
        puts "utilization: FAIL no LEF $lef"
        exit 1
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
puts "utilization: read [llength $macro_lefs] macro LEFs and the cell and technology LEFs"

# ------------------------------------------------------------------------------
# Areas of one DEF
# ------------------------------------------------------------------------------

# Spare cells are named PREFIX_AREA_N_ROLE, and each group has one tie cell
# PREFIX_AREA_N_tie.
set spare_roles [concat [dict keys $spare_mix] tie]
set spare_name "^${spare_prefix}_\[a-z\]+(_\[a-z\]+)*_\[0-9\]+_([join $spare_roles |])\$"

# Fill and decap cells are filler and never count. Taps count with the
# standard cells.
proc measure {def} {
    if {![file exists $def]} {
        puts "utilization: FAIL no DEF $def"
        exit 1
    }
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
    read_def $def
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set area  [dict create standard 0.0 tap 0.0 macro 0.0 filler 0.0]
    set count [dict create standard 0 tap 0 macro 0 filler 0]
    set unplaced 0
    set spare_count 0
    set spare_ties 0
    set spare_area 0.0
    set unknown_spares {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set type   [$master getType]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *__decap_* $name] || $type eq "CORE_SPACER"} {
            set kind filler
        } elseif {$type eq "CORE_WELLTAP"} {
            set kind tap
        } elseif {[$master isBlock]} {
            set kind macro
        } else {
            set kind standard
        }
        if {![$inst isPlaced]} { incr unplaced }
        dict incr count $kind
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]

        # Spare cells, counted within the standard cells
        set inst_name [$inst getName]
        if {$kind eq "standard" && [regexp $::spare_name $inst_name]} {
            incr spare_count
            set spare_area [expr {$spare_area + $cell_area}]
            if {[string match *_tie $inst_name]} { incr spare_ties }
        } elseif {[string match "${::spare_prefix}_*" $inst_name]} {
            lappend unknown_spares $inst_name
        }
    }
    if {[llength $unknown_spares]} {
        puts "utilization: FAIL [llength $unknown_spares] cells named as spares fit no spare role, first [lindex $unknown_spares 0]"
        exit 1
    }

    set used [expr {[dict get $area standard] + [dict get $area tap] + [dict get $area macro]}]
    set utilization [expr {100.0 * $used / $core_area}]
    puts [format "utilization: read %s" $def]
    puts [format "  %-16s %8s %14s" kind instances "area (um2)"]
    foreach kind {standard tap macro filler} {
        puts [format "  %-16s %8d %14.1f" $kind [dict get $count $kind] [dict get $area $kind]]
    }
    puts [format "  %-16s %8s %14.1f" core "" $core_area]
    puts [format "  utilization %.2f%% (standard cells, taps and macros over the core; fill and decap left out)" $utilization]
    set placed [dict get $count standard]
    if {!$unplaced} {
        puts [format "  placed cells %d = %d design + %d spares (%d gates and flops, %d tie cells)" \
            $placed [expr {$placed - $spare_count}] $spare_count [expr {$spare_count - $spare_ties}] $spare_ties]
    }
    if {$spare_count} {
        puts [format "  spare cells %.1f um2, %.3f%% of the core, %.2f%% utilization without them" \
            $spare_area [expr {100.0 * $spare_area / $core_area}] [expr {100.0 * ($used - $spare_area) / $core_area}]]
    }
    if {$unplaced} { puts "  $unplaced instances not placed, counted all the same" }
    return $utilization
}

# ------------------------------------------------------------------------------
# Floorplan and final layout
# ------------------------------------------------------------------------------

set failed 0
set floorplan [measure $floorplan_def]
if {abs($floorplan - $target) > $tolerance} {
    puts [format "utilization: FAIL %.2f%% at the floorplan, specification %.0f%% +- %.0f point" $floorplan $target $tolerance]
    set failed 1
} else {
    puts [format "utilization: floorplan %.2f%% within %.0f%% +- %.0f point" $floorplan $target $tolerance]
}

set layout [measure $layout_def]
puts [format "utilization: layout %.2f%%, no limit" $layout]

if {$failed} { exit 1 }
puts "utilization: PASS"
