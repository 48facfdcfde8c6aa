source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [cell_lefs $flavours] {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(FLOW_DEF)

# The picture shows cells, macros, pins and the metal, without the supply
# straps and rails that would hide the cells. A routed layout can leave out its signal
# wires as well. The display controls act only in the GUI, which the
# session opens without a window for the picture and closes again.
proc take_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible $::env(FLOW_PICTURE_SUPPLY)
    gui::set_display_controls "Nets/Ground" visible $::env(FLOW_PICTURE_SUPPLY)
    gui::set_display_controls "Shape Types/*" visible true
    if {[info exists ::env(FLOW_PICTURE_WIRES)]} {
        gui::set_display_controls "Shape Types/Routing/*" visible $::env(FLOW_PICTURE_WIRES)
    }
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Blockages/*" visible true

    # Cells of a change are highlighted over the macros and the outline alone.
    if {[info exists ::env(FLOW_PICTURE_CELLS)]} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        foreach pattern $::env(FLOW_PICTURE_CELLS) {
            select -type Inst -name $pattern -highlight 0
        }
    }
    save_image -width $::env(FLOW_PICTURE_WIDTH) $::env(FLOW_PICTURE)
}
gui::show take_picture false
