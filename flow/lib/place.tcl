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

# Repairs in the later stages' sessions do not know the port buffers as such
# and may take them out, so a level that sets keep_port_buffers marks them.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set port_buffers {}
  foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
  set_dont_touch $port_buffers
  puts "place: [llength $port_buffers] port buffers kept from later repairs"
}

# reports
estimate_parasitics -placement
report_design_area
report_stage place
run_hook after_place
write_stage placed
