# ==============================================================================
# picture.tcl: layout picture of a saved stage
# ==============================================================================

# openroad -exit flow/picture.tcl, with STAGE and IMAGE in the environment
source [file join [file dirname [info script]] cells.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def [file join $build_dir $::env(STAGE).def]

# The supply grid would hide the cells, so it is left out of the picture.
# Below about 1,000 pixels the viewer leaves the standard cells out.
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
