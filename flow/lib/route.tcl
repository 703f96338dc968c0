source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_views {slow fast}
read_db $build/grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# guides from a fresh global route of the saved stage
global_route -congestion_report_file $build/route_congestion.rpt

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $droute_end_iter \
  -droute_time_limit $droute_time_limit -verbose 1
write_stage routed

set report [open $build/route_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
set metrics [open $build/route_metrics.txt w]
puts $metrics "drc $violations"
close $metrics
