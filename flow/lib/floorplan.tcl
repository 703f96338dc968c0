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

# Memory pins all lie on one vertical edge (west in R0, east in MY). The
# rows are cut for a strip beside that edge, so that the router can leave
# each pin on M4 before it climbs; with cells up to the halo it climbed at
# the pin and shorted the neighbours.
foreach inst [insts_of_master fake*] {
  lassign [macro_box $inst] x_min y_min x_max y_max
  if {[$inst getOrient] eq "MY"} {
    set strip_low [expr {round($x_max * [dbu])}]
    set strip_high [expr {round(($x_max + $macro_halo + $pin_keepout) * [dbu])}]
  } else {
    set strip_low [expr {round(($x_min - $macro_halo - $pin_keepout) * [dbu])}]
    set strip_high [expr {round($x_min * [dbu])}]
  }
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($y_min * [dbu]) || [$box yMin] >= round($y_max * [dbu]) ||
        [$box xMax] <= $strip_low || [$box xMin] >= $strip_high} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($strip_low - $origin_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create [block] ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$origin_x + (($strip_high - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_end - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create [block] ${name}_b $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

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
