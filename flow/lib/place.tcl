source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_views
read_db $build/scan.odb
read_constraints
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/place.tcl

# global placement
global_placement -timing_driven -density $place_density
write_stage global_place

# electrical repair, legalization, then the level's timing repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
source $flow_dir/$level/eco.tcl
detailed_placement
check_placement -verbose
connect_supplies

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input} -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.rpt
report_design_area
set metrics [open $build/place_metrics.txt w]
puts $metrics "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $metrics "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $metrics "hold_ps [format %.1f [sta::worst_slack -min]]"
puts $metrics "cell_area_um2 [format %.1f [std_cell_area]]"
puts $metrics "core_util_pct [format %.1f [expr {100.0 * ([std_cell_area] + [macro_area]) / ([um [[[block] getCoreArea] dx]] * [um [[[block] getCoreArea] dy]])}]]"
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $metrics "cells $cells"
puts $metrics "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
close $metrics
run_hook after_place
write_stage placed
