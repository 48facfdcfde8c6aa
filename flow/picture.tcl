source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [cell_lefs $flavours] {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(FLOW_DEF)

# The picture shows cells, macros, pins and the upper metal, without the
# rails that would hide the cells.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(FLOW_PICTURE_SUPPLY)
gui::set_display_controls "Nets/Ground" visible $::env(FLOW_PICTURE_SUPPLY)
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -width $::env(FLOW_PICTURE_WIDTH) $::env(FLOW_PICTURE)
