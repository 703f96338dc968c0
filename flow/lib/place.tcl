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
source $flow_dir/lib/spares.tcl
write_stage global_place

# electrical repair, legalization, then the level's timing repair
estimate_parasitics -placement
buffer_ports

# In a level that names a port_buffer_cell, an input that buffer_ports
# passes over (the top's hresetn, which also feeds the test bypass of its
# reset synchronizer) gets a buffer of its own.
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
foreach port [expr {[info exists port_buffer_cell] ? [[block] getBTerms] : {}}] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$master getName]]} {
    continue
  }
  set name port_buffer_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $name
  set_dont_touch [get_cells $name]
  puts "place: $name added on [$port getName]"
}
repair_design
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
connect_supplies

# Repairs in the later stages' sessions do not know the port buffers as such
# and may take them out, so a level that sets keep_port_buffers marks them,
# all of them or those of the ports that it lists.
if {[info exists keep_port_buffers] && $keep_port_buffers ne "0"} {
  set port_buffers {}
  foreach port [[block] getBTerms] {
    if {$keep_port_buffers ne "1" && [$port getName] ni $keep_port_buffers} {
      continue
    }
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
