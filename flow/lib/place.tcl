source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_views
read_db $build/scan.odb
read_constraints
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/place.tcl

# global placement
global_placement -timing_driven -density $place_density
source $flow_dir/lib/stitch.tcl
write_stage global_place

# electrical repair, legalization, then the level's timing repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
connect_supplies

# reports
estimate_parasitics -placement
report_design_area
report_stage place
run_hook after_place
write_stage placed
