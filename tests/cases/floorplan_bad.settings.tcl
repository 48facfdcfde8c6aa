set utilization 0.56
set channel_width 7.5
set macro_halo 1.0
set mouth_depth 6.0
set pin_layer_side M4
set pin_layer_north M5
set route_min_layer M2
set route_max_layer M8
