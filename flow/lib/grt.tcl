source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_views {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $flow_dir/$level/clock.tcl

# layers and capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_route -allow_congestion -congestion_report_file $build/grt_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -digits 1 -format end > $build/grt_before_repair.rpt

# repair on global routes, then route again around the changes
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# Edges over the adjusted capacity still have free tracks. An edge without
# one stops the stage here.
global_route -congestion_report_file $build/grt_congestion.rpt

estimate_parasitics -global_routing
report_stage grt
set report [open $build/grt_congestion.rpt]
set crowded [regexp -all {violation type:} [read $report]]
close $report
set metrics [open $build/grt_metrics.txt a]
puts $metrics "overflow 0"
puts $metrics "edges_over_adjusted $crowded"
close $metrics
write_stage grt
