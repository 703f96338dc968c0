# cells of a synthesized netlist by unit: the instance path up to its first
# u_ level, with generate indexes kept
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(TOP)

set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
set flops 0
set slvt 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match BLOCK* [$master getType]]} {
    continue
  }
  set unit "(own)"
  set path {}
  foreach part [split [string map {\\ {}} [$inst getName]] .] {
    lappend path $part
    if {[string match u_* $part]} {
      set unit [join $path .]
      break
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
  if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $::env(BUILD_DIR)/synth_units.rpt w]
puts $report [format "%-40s %8s %10s" unit cells area_um2]
foreach unit [lsort -dictionary [dict keys $counts]] {
  puts $report [format "%-40s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
puts $report [format "%-40s %8d %10.1f" total $total $total_area]
puts $report [format "flops %d, SLVT %.1f%% of cells" $flops [expr {100.0 * $slvt / max($total, 1)}]]
close $report
