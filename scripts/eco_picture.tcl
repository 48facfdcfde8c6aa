source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [cell_lefs $flavours] {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(FLOW_DEF)

# The cells of the change are highlighted over the macros and the outline,
# with the released cells, wires and supply left out, so that they show.
proc take_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    foreach pattern $::env(FLOW_PICTURE_CELLS) {
        select -type Inst -name $pattern -highlight 0
    }
    save_image -width $::env(FLOW_PICTURE_WIDTH) $::env(FLOW_PICTURE)
}
gui::show take_picture false
