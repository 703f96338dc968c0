source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

# Each round starts from the layout that ECO_FROM names, the routed layout
# or the last round's result, and reports under its own name.
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
read_views {slow fast}
read_db $build/$::env(ECO_FROM).odb
set sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
extract_for_timing $build/eco_${round}_before.spef
report_checks -path_delay max -digits 1 -format end > $build/eco_${round}_before.rpt
report_checks -path_delay min -digits 1 -format end >> $build/eco_${round}_before.rpt

# the level's own changes on the routed layout, then the routed repair
source $flow_dir/$level/eco.tcl
run_hook routed_repair

extract_for_timing $build/eco_${round}.spef
report_stage eco_$round
write_stage eco
