source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [cell_lefs $flavours] {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(EXTRACT_DEF)

# The kit's rules and the technology LEF's cut resistances, one model for
# every corner, with the extractor's own resistor merging.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $closing_rules
write_spef $::env(EXTRACT_SPEF)
