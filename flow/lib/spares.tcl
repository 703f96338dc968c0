# Spare-cell islands on a square grid over the core, for fixes in metal
# alone. Each island ties every input low through its own tie cell. The
# gates and ties are dont_touch so that repair leaves them. The flop stays
# free, because the tree builder stops on a dont_touch sink, and it takes
# the gated clock of the nearest register so that it joins that branch.

set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
set spare_island_width [um [$tie_master getWidth]]
foreach {kind cell} $spare_cells {
  set spare_island_width [expr {$spare_island_width + [um [[$db findMaster $cell] getWidth]]}]
}
set row_height 0.27
set core [[block] getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# areas without rows for spares: macros and partitions with their halo
set keepouts {}
foreach inst [[block] getInsts] {
  if {[is_block_master [$inst getMaster]]} {
    lassign [macro_box $inst] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
      [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# registers by location, and the gated clock nets among them
set registers {}
set gated_sinks {}
foreach inst [[block] getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  lappend registers [inst_center $inst]
  set driver [net_driver $clock_net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend gated_sinks [concat [inst_center $inst] [list $clock_net]]
  }
}
if {[llength $gated_sinks] == 0} {
  error "spares: no register behind a clock gate"
}

proc register_within {x y reach} {
  foreach register $::registers {
    lassign $register register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc nearest_gated_clock {x y} {
  set best ""
  set best_distance 1e9
  foreach sink $::gated_sinks {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# island sites: the centre of each grid square, or the free point nearest
# to it inside the square where a macro covers the centre
set sites {}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set search_step 1.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set square_x0 [expr {$core_x0 + $column * $spare_pitch}]
    set square_y0 [expr {$core_y0 + $row * $spare_pitch}]
    set square_x1 [expr {min($square_x0 + $spare_pitch, $core_x1 - $spare_island_width)}]
    set square_y1 [expr {min($square_y0 + $spare_pitch, $core_y1 - $row_height)}]
    set centre_x [expr {($square_x0 + $square_x1) / 2.0}]
    set centre_y [expr {($square_y0 + $square_y1) / 2.0}]
    set best ""
    set best_distance 1e9
    for {set y $square_y0} {$y <= $square_y1} {set y [expr {$y + $search_step}]} {
      for {set x $square_x0} {$x <= $square_x1} {set x [expr {$x + $search_step}]} {
        if {[in_keepout $x $y] || [in_keepout [expr {$x + $spare_island_width}] $y]} {
          continue
        }
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y]
        }
      }
    }
    if {$best ne ""} {
      lappend sites $best
    }
  }
}

# Islands, cells side by side in one row. An island with no register
# within the clock reach gets no flop, since its clock would need a leaf
# wire long enough to break the clock slew limit.
set island 0
set unclocked 0
set spare_count 0
foreach site $sites {
  lassign $site x y
  set y [expr {$core_y0 + [snap_down [expr {$y - $core_y0}] $row_height]}]
  set prefix spare_$island
  set tie [odb::dbInst_create [block] $tie_master ${prefix}_tie]
  set low [odb::dbNet_create [block] ${prefix}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set clocked [register_within $x $y $spare_clock_reach]
  foreach {kind cell} $spare_cells {
    set master [$db findMaster $cell]
    if {[$master isSequential] && !$clocked} {
      incr unclocked
      continue
    }
    set inst [odb::dbInst_create [block] $master ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [nearest_gated_clock $x $y]
      } else {
        $iterm connect $low
      }
    }
    lappend members $inst
  }
  set cursor $x
  foreach inst $members {
    $inst setLocation [expr {round($cursor * [dbu])}] [expr {round($y * [dbu])}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr spare_count [llength $members]
  incr island
}
connect_supplies

# farthest row point from an island, sampled every 2 um outside the keep-outs
set farthest 0.0
for {set y $core_y0} {$y <= $core_y1} {set y [expr {$y + 2.0}]} {
  for {set x $core_x0} {$x <= $core_x1} {set x [expr {$x + 2.0}]} {
    if {[in_keepout $x $y]} {
      continue
    }
    set nearest 1e9
    foreach site $sites {
      lassign $site site_x site_y
      set nearest [expr {min($nearest, hypot($site_x - $x, $site_y - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
puts [format "spares: %d islands, %d cells, every row point within %.1f um of an island, %d islands without a flop" \
  $island $spare_count $farthest $unclocked]
if {$island == 0 || $farthest > $spare_reach} {
  error [format "spares: a row point lies %.1f um from the nearest island, over %.1f um" $farthest $spare_reach]
}
