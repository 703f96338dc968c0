source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_views
read_verilog $build/synth.v
link_design $level
read_constraints

# outline, macros and pins
source $flow_dir/$level/floorplan.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
run_hook after_tracks
source $flow_dir/lib/pins.tcl

# rows around macros and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source $flow_dir/$level/pdn.tcl
pdngen

set_routing_layers -signal $min_routing_layer-$max_routing_layer
report_macros
puts [format "floorplan %s: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $level \
  [um [[[block] getDieArea] dx]] [um [[[block] getDieArea] dy]] [std_cell_area] [macro_area]]
write_stage floorplan
