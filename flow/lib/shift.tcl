source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

# Shift mode in a session of its own, since the two modes clock the same
# port under different names. scan_en is held in the functional mode, so
# its tree and the chains' hold are only repaired here.
set stage $::env(SHIFT_STAGE)
read_views {slow fast}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/$level/clock.tcl
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

repair_design
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
connect_supplies

report_stage ${stage}_shift
write_stage $stage
