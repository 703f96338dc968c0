source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_views
read_db $build/placed.odb

# abstract for the top
write_abstract_lef -bloat_occupied_layers $build/abstract.lef

# The timing view is written from a copy of the constraints without the
# input drivers, which would otherwise count into every arc of the view.
set source [open $::env(SDC_FILE)]
set copy [open $build/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $build/views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/$level/clock.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow $build/${level}_slow.lib
