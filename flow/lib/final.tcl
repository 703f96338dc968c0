source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

# Two corners, as in the repair stages: at_mean_arrival picks one reference
# pin for all corners loaded, so a third moves the port budgets off what
# the stages and sign-off (a corner a session) see.
read_views {slow fast}
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# A cell that shares its name with a net makes the netlist unreadable for
# Yosys, so such a cell takes a suffix.
foreach inst [[block] getInsts] {
  if {[[block] findNet [$inst getName]] ne "NULL"} {
    puts "final: cell [$inst getName] renamed, a net has its name"
    $inst rename [$inst getName]_cell
  }
}

# Grid vias that land on a memory's 96 nm supply bar take the bar's height
# on M4. The memories have no layout, so the landing stands alone, and the
# rules on M4 to M7 refuse widths of an even multiple of the minimum. Each
# such landing loses one minimum width, half on either side, which keeps
# its cuts enclosed.
set narrowed {}
foreach via [[block] getVias] {
  set boxes {}
  set changed 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$layer getType] eq "ROUTING" && [lsearch {M4 M5 M6 M7} [$layer getName]] >= 0} {
      set minimum [$layer getWidth]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set across [$box getDY]
      } else {
        set across [$box getDX]
      }
      if {$across % (2 * $minimum) == 0 && $across <= 20 * $minimum} {
        set half [expr {$minimum / 2}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lset shape 2 [expr {[$box yMin] + $half}]
          lset shape 4 [expr {[$box yMax] - $half}]
        } else {
          lset shape 1 [expr {[$box xMin] + $half}]
          lset shape 3 [expr {[$box xMax] - $half}]
        }
        set changed 1
      }
    }
    lappend boxes $shape
  }
  if {!$changed} {
    continue
  }
  set replacement [odb::dbVia_create [block] [$via getName]_odd]
  foreach shape $boxes {
    odb::dbBox_create $replacement {*}$shape
  }
  dict set narrowed $via $replacement
}
set moved 0
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL" || ![dict exists $narrowed [$sbox getBlockVia]]} {
        continue
      }
      set point [$sbox getViaXY]
      set type [$sbox getWireShapeType]
      set replacement [dict get $narrowed [$sbox getBlockVia]]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $replacement {*}$point $type
      incr moved
    }
  }
}
puts "final: [dict size $narrowed] grid vias narrowed, $moved placed"

# fill, supplies and checks
filler_placement $fill_cells
connect_supplies
check_placement -verbose
set antenna_violations [check_antennas -report_file $build/final_antenna.rpt]
detailed_route -check_only -output_drc $build/final_drc.rpt
set report [open $build/final_drc.rpt]
set drc_violations [regexp -all {violation type:} [read $report]]
close $report
write_stage final
write_verilog -remove_cells $netlist_skip_cells $build/final.v

# timing on extracted wires at both corners
extract_for_timing $build/final.spef
report_stage final
set clock_report_file $build/final_clock.rpt
source $::env(FLOW_DIR)/../scripts/clock_report.tcl
file delete $build/final_corners.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -digits 1 >> $build/final_corners.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
set metrics [open $build/final_metrics.txt a]
puts $metrics "drc $drc_violations"
puts $metrics "antenna $antenna_violations"
close $metrics
