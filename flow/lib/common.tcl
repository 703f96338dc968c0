set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)

# Without corners only the slow libraries are read. With corners, each gets
# its own cell libraries and the macros' views of that corner.
proc read_views {{corners {}}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set suffix [string toupper $corner]
    foreach lib [concat $::env(STD_LIBS_$suffix) $::env(MACRO_LIBS_$suffix)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_cut_resistance
  set_dont_use $::env(DONT_USE)
}

# Extraction takes each via's resistance from the database's cut layers,
# which the technology LEF leaves at zero. They get the kit's values (ohms
# a cut, as set_layer_rc gives them to the estimates), so that routed
# timing sees what sign-off sees on long nets.
proc set_cut_resistance {} {
  set ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  set tech [ord::get_db_tech]
  dict for {name value} $ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no cut layer $name"
    }
    $layer setResistance $value
  }
}

# Extraction alone leaves the timer without wires: it gets them by
# write_spef and read_spef.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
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

# cell area without fill and taps, as sign-off counts it
proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_block_master $master] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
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


# true if a memory's pin edge lies within reach of an M5 strap pair's window
proc strap_at_pin_edge {x width orient} {
  set edge [expr {$orient eq "MY" ? $x + $width : $x}]
  set phase [expr {fmod($edge - $::strap_offset, $::strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::strap_pitch}]
  }
  return [expr {$phase < $::strap_clearance + $::strap_pair_width ||
                $::strap_pitch - $phase < $::strap_clearance}]
}

proc put_macro {inst x y orient} {
  set core [[block] getCoreArea]
  lassign [master_size $inst] width height
  set x [snap_down $x $::macro_grid_x]
  for {set step 0} {[strap_at_pin_edge $x $width $orient] && $step < 16} {incr step} {
    set x [expr {$orient eq "MY" ? $x + $::macro_grid_x : $x - $::macro_grid_x}]
  }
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

# netlist walks
proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input_cell {master} {
  return [regexp {^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7} [$master getName]]
}

# the flop behind a net through buffers and inverters, with the number of
# inversions on the way
proc flop_behind {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[scan_flop $inst]} {
      return [list $inst $inversions]
    }
    if {![single_input_cell $master]} {
      return [list NULL $inversions]
    }
    if {[string match INV* [$master getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# timing reports and figures of a stage
proc report_stage {name} {
  set build $::build
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input} -digits 1 > $build/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $build/${name}_hold.rpt
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [[block] getCoreArea]
  set metrics [open $build/${name}_metrics.txt w]
  puts $metrics "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $metrics "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $metrics "hold_ps [format %.1f [sta::worst_slack -min]]"
  puts $metrics "cell_area_um2 [format %.1f [std_cell_area]]"
  puts $metrics "core_util_pct [format %.1f [expr {100.0 * ([std_cell_area] + [macro_area]) / ([um [$core dx]] * [um [$core dy]])}]]"
  puts $metrics "cells $cells"
  puts $metrics "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
  close $metrics
}
