set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc run_hook {name} {
  set hook [file join $::env(TOOL_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# instances by master, in name order; numbers inside names sort as numbers,
# so bank_10 follows bank_9
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc is_block_master {master} {
  return [string match BLOCK* [$master getType]]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_block_master $master]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_block_master $master]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Macro origins are snapped to the rows in y and to the sites and the M5
# tracks in x, so that their left-edge M4 pins meet the M4 tracks.
set macro_grid_x 0.432
set macro_grid_y 2.16

proc put_macro {inst x y orient} {
  set core [[block] getCoreArea]
  lassign [master_size $inst] width height
  set x [snap_down $x $::macro_grid_x]
  set y [snap_down $y $::macro_grid_y]
  set x [expr {min(max($x, [snap_up [um [$core xMin]] $::macro_grid_x]), \
    [snap_down [expr {[um [$core xMax]] - $width}] $::macro_grid_x])}]
  set y [expr {min(max($y, [snap_up [um [$core yMin]] $::macro_grid_y]), \
    [snap_down [expr {[um [$core yMax]] - $height}] $::macro_grid_y])}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc report_macros {} {
  foreach inst [insts_of_master *] {
    if {[is_block_master [$inst getMaster]]} {
      puts [format "macro %-48s %-20s %-4s %s" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [macro_box $inst]]
    }
  }
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
