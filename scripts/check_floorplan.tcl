set level $::env(LEVEL)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# settings of the level, as the flow reads them
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS DEF_FILE FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
source $::env(FLOW_DIR)/$level/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
puts [format "%s: die %.3f x %.3f um" $level $die_w $die_h]

# outline and utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match BLOCK* [$master getType]]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend flops $inst
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
# The cells are held to the room that the macros leave, since the top's
# partitions cover most of its core.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "cells %.1f um2, macros %.1f um2, core utilization %.1f%%, cells in the free core %.1f%%" \
  $cell_area $macro_area $utilization $density]
check {$density <= 75.0} [format "cells fill %.1f%% of the core outside macros (at most 75%%)" $density]
if {$level eq "hif_partition"} {
  set ratio [expr {$die_h / $die_w}]
  check {abs($ratio - 2.0) <= 0.05} [format "outline is twice as tall as wide (%.3f)" $ratio]
  check {abs($die_w - $die_width) < 0.001 && abs($die_h - $die_height) < 0.001} \
    [format "outline is the frozen %.3f x %.3f um" $die_width $die_height]
  set on_grid_x [expr {abs($die_w / $outline_grid_x - round($die_w / $outline_grid_x)) < 1e-6}]
  set on_grid_y [expr {abs($die_h / $outline_grid_y - round($die_h / $outline_grid_y)) < 1e-6}]
  check {$on_grid_x && $on_grid_y} [format "outline on the %.3f x %.3f um grid" $outline_grid_x $outline_grid_y]

  # Starting utilization: the synthesized cells, as the floorplan stage
  # holds them before taps, scan and repair, with the macros.
  if {![info exists ::env(START_DEF)] || ![file readable $::env(START_DEF)]} {
    fail "no floorplan DEF for the starting utilization (START_DEF)"
  } else {
    set start_cells 0.0
    set in_components 0
    set stream [open $::env(START_DEF)]
    while {[gets $stream line] >= 0} {
      if {[string match "COMPONENTS *" $line]} {
        set in_components 1
      } elseif {[string match "END COMPONENTS*" $line]} {
        break
      } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} {
          fail "floorplan DEF names $master_name, which no LEF holds"
        } elseif {[$master getType] eq "CORE"} {
          set start_cells [expr {$start_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
      }
    }
    close $stream
    set start [expr {($start_cells + $macro_area) / ($die_w * $die_h)}]
    set low [expr {$start_utilization - $start_utilization_band}]
    set high [expr {$start_utilization + $start_utilization_band}]
    check {$start >= $low && $start <= $high} [format \
      "starting utilization %.1f%% (%.1f um2 of cells and %.1f um2 of macros), within %.0f%% to %.0f%%" \
      [expr {100.0 * $start}] $start_cells $macro_area [expr {100.0 * $low}] [expr {100.0 * $high}]]
  }
}

# macros: inside the core, on the manufacturing grid, orientation, keep-out
set grid [expr {round([$tech getManufacturingGrid])}]
set legal_orients {R0 MY}
if {$level eq "hif_top"} {
  lappend legal_orients MX R180
}
set box_list {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  lappend box_list [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[string match fake* $master] && $orient ni {R0 MY}} {
    fail "$name ($master) is turned $orient: its M4 pins must stay on a vertical edge"
  }
  if {$orient ni $legal_orients} {
    fail "$name has orientation $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
}
pass "[llength $macros] macros checked for core, grid, orientation and status"

# no standard cell within the keep-out around a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $box_list {
    lassign $entry name x0 y0 x1 y1
    if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] inside the keep-out of $name"
      }
      break
    }
  }
}
check {$intruders == 0} "no cell within $macro_halo um of a macro ($intruders found)"

# pins: side, layer and, for the partition, the south end of the east edge
set signal_pins 0
set wrong_side 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$layer ni [concat $pin_layers_horizontal $pin_layers_vertical]} {
        incr wrong_side
        puts "     [$bterm getName] on $layer"
      } elseif {$level eq "hif_partition" && ($x < $die_w - 0.5 || $y > $die_h / 3.0)} {
        incr wrong_side
        puts "     [$bterm getName] at $x $y, away from the south end of the east edge"
      }
    }
  }
}
check {$signal_pins > 0 && $wrong_side == 0} "$signal_pins signal pins on their side and layers ($wrong_side misplaced)"

# supply pins on the planned layer
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check {[dict keys $supply_layers] eq [list $supply_pin_layer]} "supply pins on $supply_pin_layer ([dict keys $supply_layers])"

# routing layers of the level
set top_routing [$tech findLayer $max_routing_layer]
set above 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top_routing getRoutingLevel]} {
          incr above
        }
      }
    }
  }
}
check {$above == 0} "no signal pin above $max_routing_layer"
if {$level eq "hif_partition"} {
  check {$max_routing_layer eq "M6" && $supply_pin_layer eq "M6"} "partition routes M1 to M6 with M6 supply pins"
} else {
  check {$max_routing_layer eq "M7" && $supply_pin_layer eq "M9"} "top routes M1 to M7 with the grid on M8 and M9"
}

# scan flops, and clock gates in front of the flops
set plain 0
set scan 0
set gated 0
foreach inst $flops {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
  } else {
    incr plain
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set behind_gate 0
  for {set depth 0} {$depth < 8 && $clock_net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set behind_gate 1
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set clock_net [$input getNet]
  }
  incr gated $behind_gate
}
set total [llength $flops]
set scan_share [expr {$total ? 100.0 * $scan / $total : 0.0}]
set gated_share [expr {$total ? 100.0 * $gated / $total : 0.0}]
puts [format "flops %d: scan %d (%.2f%%), behind clock gates %d (%.2f%%)" $total $scan $scan_share $gated $gated_share]
check {$total > 0 && $scan_share >= 99.0} [format "scan flops %.2f%% of flops (at least 99%%, the rest have asynchronous resets)" $scan_share]
check {$gated_share >= 95.0} [format "%.2f%% of flops behind clock gates (at least 95%%)" $gated_share]

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
exit 0
