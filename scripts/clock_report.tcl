# Insertion delay and skew of every clock at each loaded corner. Sourced by a
# stage it reports the layout in hand; run alone it loads a level's saved
# stage (STAGE, default final) with its SPEF where there is one.
if {![info exists clock_report_file]} {
  source $::env(FLOW_DIR)/lib/common.tcl
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
  read_views {slow typical fast}
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  source $flow_dir/$level/clock.tcl
  if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
  } else {
    estimate_parasitics -placement
  }
  set clock_report_file $build/${stage}_clock.rpt
}

set clock_summary [list [format "%-10s %-8s %9s %9s %9s %9s" clock corner min_ps max_ps spread_ps skew_ps]]
set clock_details {}
foreach corner [lmap item [sta::corners] {$item name}] {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable latency {report_clock_latency -clock $name -corner $corner -digits 1}
    with_output_to_variable skew {report_clock_skew -clock $name -corner $corner -digits 1}
    append clock_details "== $name $corner\n$latency\n$skew\n"
    set lines [lsearch -all -inline -regexp [split $latency \n] {^\s*[-0-9.]+\s+[-0-9.]+\s+latency$}]
    set low NaN
    set high NaN
    if {[llength $lines]} {
      set values [regexp -all -inline {[-0-9.]+} [lindex $lines 0]]
      set low [lindex $values 0]
      set high [lindex $values end]
    }
    set worst NaN
    foreach line [split $skew \n] {
      if {[regexp {^\s*([-0-9.]+)\s+(setup|hold) skew} $line -> value]} {
        set worst $value
      }
    }
    lappend clock_summary [format "%-10s %-8s %9s %9s %9s %9s" $name $corner $low $high \
      [expr {[string is double -strict $low] ? [format %.1f [expr {$high - $low}]] : "-"}] $worst]
  }
}
set report [open $clock_report_file w]
puts $report [join $clock_summary \n]
puts $report ""
puts $report $clock_details
close $report
puts [join $clock_summary \n]
