source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_views {slow fast}
read_db $build/placed.odb
read_constraints
source $flow_dir/$level/clock.tcl

# Memory clock pins leave the tree while it is built and are then hung on
# the nearest leaf of their own branch. As sinks of their own they would get
# a macro tree that clocks them well ahead of the flops.
set memory_clocks {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![is_block_master $master] || [$master getName] in $tree_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in $memory_clock_pins} {
      lappend memory_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}

# A clock gate that drives memories itself takes a stronger size, since
# their buffers are hung on its output after the tree. The root gate keeps
# its place at the clock pin.
set memory_gates [dict create]
foreach pair $memory_clocks {
  lassign $pair iterm net
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] &&
      [[$driver getInst] getPlacementStatus] eq "PLACED"} {
    dict lappend memory_gates [[$driver getInst] getName] $iterm
  }
}
set db [ord::get_db]
dict for {gate_name iterms} $memory_gates {
  set gate [[block] findInst $gate_name]
  $gate swapMaster [$db findMaster $memory_gate_master]
  puts "clock: $gate_name to $memory_gate_master for [llength $iterms] memory clock pins"
}
detailed_placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -no_inverters \
  -max_slew $cts_max_slew -max_skew $cts_max_skew {*}$cts_extra_args

# leaf buffers of a branch: buffers that drive registers
proc leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      lappend queue $out
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [scan_flop [$load getInst]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Each memory gets a buffer of its own beside its clock pin, fed from the
# input of the nearest leaf buffer of its branch, so that it is clocked
# with the registers around it.
set count 0
foreach pair $memory_clocks {
  lassign $pair iterm net
  set memory [$iterm getInst]
  lassign [inst_center $memory] x y
  set source $net
  set best_distance Inf
  foreach leaf [leaf_buffers $net] {
    lassign [inst_center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set source [[$leaf findITerm A] getNet]
      set best_distance $distance
    }
  }
  set name memory_clock_$count
  set buffer [odb::dbInst_create [block] [$db findMaster $memory_clock_buffer] ${name}_buf]
  set clock_net [odb::dbNet_create [block] $name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  set pin_box [$iterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/%s by %s_buf from %s" [$memory getName] [[$iterm getMTerm] getName] $name [$source getName]]
  incr count
}
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -digits 1 -format end > $build/cts_before_repair.rpt

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
set clock_report_file $build/cts_clock.rpt
source $::env(FLOW_DIR)/../scripts/clock_report.tcl
report_stage cts
write_stage cts
