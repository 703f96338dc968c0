source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

# The functional round starts from the routed layout, the shift round from
# the functional round's result.
set mode $::env(ECO_MODE)
read_views {slow fast}
if {$mode eq "func"} {
  read_db $build/routed.odb
  set sdc $::env(SDC_FILE)
} else {
  read_db $build/eco.odb
  set sdc $::env(SHIFT_SDC_FILE)
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
extract_for_timing $build/eco_${mode}_before.spef
report_checks -path_delay max -digits 1 -format end > $build/eco_${mode}_before.rpt
report_checks -path_delay min -digits 1 -format end >> $build/eco_${mode}_before.rpt

# the level's own changes on the routed layout, then the routed repair
source $flow_dir/$level/eco.tcl
run_hook routed_repair

extract_for_timing $build/eco_${mode}.spef
report_stage eco_$mode
write_stage eco
