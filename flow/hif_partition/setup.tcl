# outline
set utilization 0.63
set aspect_ratio 2.0
set core_margin 0.54

# The width is a common multiple of the site and the M2 to M7 pitches, the
# height one of the rows and the M4 pitch, so that the top can put each
# mirrored copy with its pins on the M4 tracks.
set outline_grid_x 1.728
set outline_grid_y 2.16

# macros and taps
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing and pins
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6
set pin_layers_horizontal M4
set pin_layers_vertical M5
set pin_distance_tracks 2
set pin_pitch 0.096
