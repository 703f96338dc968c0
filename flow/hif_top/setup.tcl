# outline
set core_margin 1.08
set partition_channel 9.72
set sensor_channel 11.0
set bank_channel 18.0
set bank_pair_gap 4.32
set bank_row_gap 4.32
set spine_margin 2.16
set south_end 25.92

# macros and taps
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing and pins
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_distance_tracks 2
