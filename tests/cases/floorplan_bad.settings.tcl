set utilization 0.56
set channel_width 7.5
set macro_halo 1.0
set mouth_depth 6.0
set pin_layer_side M4
set pin_layer_north M5
set route_min_layer M2
set route_max_layer M8
set spare_prefix spare_
set spare_mix {SDFHx1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 1}
set spare_tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set spare_clusters 2
set spare_max_distance 20
