source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_views [list $corner]
read_db $build/final.odb

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract.lef
}

# The view is written from a copy of the constraints without the input
# drivers, which would otherwise count into every arc.
set source [open $::env(SDC_FILE)]
set copy [open $build/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_constraints $build/views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -corner $corner -library_name ${level}_$corner $build/${level}_$corner.lib
