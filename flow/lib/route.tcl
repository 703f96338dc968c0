source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_views {slow fast}
read_db $build/grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# guides from a fresh global route of the saved stage
global_route -congestion_report_file $build/route_congestion.rpt

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $droute_end_iter \
  -droute_time_limit $droute_time_limit -verbose 1

proc route_violations {report_file} {
  set report [open $report_file]
  set text [read $report]
  close $report
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  set boxes {}
  set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    lappend boxes [list $layer $x0 $y0 $x1 $y1]
  }
  return [list [regexp -all {violation type:} $text] [lsort -unique $nets] $boxes]
}

# Nets that the router leaves with a violation lose their wires and are
# routed again on the finished layout. A short obstruction on the metal at
# each violation keeps the new route off the spot where the old one failed,
# since an unchanged guide gives the same wire. Up to three rounds.
lassign [route_violations $build/route_drc.rpt] violations nets boxes
set tech [ord::get_db_tech]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  file copy -force $build/route_drc.rpt $build/route_drc_$round.rpt
  set obstructions {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set metal [[$tech findLayer $layer] getName]
    if {[string match V* $metal]} {
      set metal M[string range $metal 1 end]
    }
    lappend obstructions [odb::dbObstruction_create [block] [$tech findLayer $metal] \
      [expr {round(($x0 - 0.2) * [dbu])}] [expr {round(($y0 - 0.5) * [dbu])}] \
      [expr {round(($x1 + 0.2) * [dbu])}] [expr {round(($y1 + 0.5) * [dbu])}]]
  }
  global_route -start_incremental
  foreach name $nets {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $droute_end_iter \
    -droute_time_limit $droute_time_limit -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "route: round $round, $violations violations on [llength $nets] nets rerouted: [join $nets {, }]"
  lassign [route_violations $build/route_drc.rpt] violations nets boxes
}
write_stage routed
set metrics [open $build/route_metrics.txt w]
puts $metrics "drc $violations"
close $metrics
