# ==============================================================================
# detail.tcl: buffer trees, electrical repair and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_global

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

set_placement_padding -masters $tie_cell -left 1 -right 1

# ------------------------------------------------------------------------------
# Guides and root clock gates
# ------------------------------------------------------------------------------

# The unit guides served global placement. Left in place, they pulled the
# root gates back from the entry into their units' regions (up to 1,100 um)
# and took the clock tree's cells after their loads, so they are removed
# before any cell is added.
# The spare cells' areas come from the guides, which are removed below, so
# they are kept for the route stage, which places the groups.
source $flow_dir/spares.tcl
write_spare_areas [spare_areas] [file join $build_dir spare_areas.tcl]

set guides 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
    incr guides
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "place: $guides placement guides removed"

# ------------------------------------------------------------------------------
# Clock gates at the entry
# ------------------------------------------------------------------------------

# The gates on the clk_core net itself (the units' root gates and the SRAM
# port gates) stand in two rows north of the clk_core pin, so that every gated
# branch starts where the free branch does and the clock stays free only at
# the entry (trunk.tcl, specification section 14). They are set before the
# trees of the test enable, which reaches their SCE pins.
source $flow_dir/trunk.tcl
set entry_gates [place_entry_gates]
if {[llength $entry_gates] != 41} { error "place: [llength $entry_gates] clock gates on clk_core, 41 expected (12 units, 27 SRAM port and capture gates, the filter table, the configuration counters)" }


# ------------------------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------------------------

# The resets and scan_en get trees of their own (fanout.tcl), whose nets the
# repair leaves alone; the nets from their drivers to the tree tops stay open
# to it.
source $flow_dir/fanout.tcl
set fanout_buffers [fanout_trees 300 16 6]
set fanout_nets [get_nets -of_objects [get_pins [lmap buffer $fanout_buffers { string cat $buffer /X }]]]
set_dont_touch $fanout_nets
set_dont_touch [get_cells $fanout_buffers]
detailed_placement

# Buffers for the other nets are planned at once.
estimate_parasitics -placement
repair_limits
detailed_placement

# Legalization moves the pin registers and new buffers away from where repair
# saw them, so the nets are repaired once more on the legal rows.
estimate_parasitics -placement
repair_limits
detailed_placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Clocks are still ideal, so only setup is repaired here, and by sizing alone;
# hold waits for the tree. With buffering allowed, this pass took out 2,905
# of the limit repair's buffers and put in 9,081 for paths that sizing had
# already closed (release 1.2, specification section 12.1).
estimate_parasitics -placement
repair_timing -setup -sequence {size swap}
detailed_placement
improve_placement
check_placement -verbose

# Later repairs may size the tree buffers again.
unset_dont_touch $fanout_nets
unset_dont_touch [get_cells $fanout_buffers]

save_stage 2_place
write_verilog [file join $build_dir 2_place.v]
