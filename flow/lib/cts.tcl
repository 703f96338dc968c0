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

# Spare flops leave the tree as well, so that an island away from the rest
# of its branch does not stretch that branch, and later join its nearest leaf.
set spare_clocks {}
foreach inst [[block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend spare_clocks [list $iterm $net]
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

# buffers of a branch
proc tree_buffers {net} {
  set found {}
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
      lappend found $inst
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

proc drives_registers {buffer} {
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [scan_flop [$load getInst]]} {
      return 1
    }
  }
  return 0
}

proc pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : ""}]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Spare flops go on the nearest leaf buffer of their own branch that clocks
# registers. Where that leaf lies farther than the reach, as for islands in
# the top's south end, they take the nearest leaf of any branch that clocks
# registers, gated or not, since a long leaf wire broke the clock slew limit
# there.

proc clocks_registers {buffer} {
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

set register_leaves {}
foreach pair $spare_clocks {
  lassign $pair iterm net
  lassign [inst_center [$iterm getInst]] x y
  set leaf $net
  set best_distance Inf
  foreach buffer [tree_buffers $net] {
    if {![drives_registers $buffer]} {
      continue
    }
    lassign [inst_center $buffer] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set leaf [[$buffer findITerm Y] getNet]
      set best_distance $distance
    }
  }
  if {$best_distance > $spare_clock_reach} {
    if {[llength $register_leaves] == 0} {
      foreach inst [[block] getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]] && [clocks_registers $inst]} {
          lappend register_leaves [concat [inst_center $inst] [list [[$inst findITerm Y] getNet]]]
        }
      }
    }
    foreach candidate $register_leaves {
      lassign $candidate buffer_x buffer_y candidate_net
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $best_distance} {
        set leaf $candidate_net
        set best_distance $distance
      }
    }
    puts [format "clock: %s on %s, %.1f um away" [[$iterm getInst] getName] [$leaf getName] $best_distance]
  }
  $iterm connect $leaf
}
puts "clock: [llength $spare_clocks] spare flops hung on leaf buffers"

# Each memory gets a buffer of its own beside its clock pin, first fed from
# the input of the leaf buffer nearest the pin
set memory_buffers {}
set count 0
foreach pair $memory_clocks {
  lassign $pair iterm net
  set pin_box [$iterm getBBox]
  set x [um [$pin_box xMin]]
  set y [um [$pin_box yMin]]
  set candidates {}
  set source $net
  set best_distance Inf
  foreach buffer [tree_buffers $net] {
    lassign [inst_center $buffer] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance <= $memory_clock_reach} {
      lappend candidates $buffer
    }
    if {[drives_registers $buffer] && $distance < $best_distance} {
      set source [[$buffer findITerm A] getNet]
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
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend memory_buffers [list $iterm $buffer $candidates]
  incr count
}
detailed_placement

# Each buffer then moves to the tree net that brings the memory closest to
# the median clock arrival of the registers launching into and capturing
# from it. On the nearest leaf's input alone, the banks on the outline were
# clocked up to 70 ps after those registers. Only buffers of the memory's
# own ungated branch are candidates.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $memory_buffers {
  lassign $entry iterm buffer candidates
  set memory [$iterm getInst]
  set memory_name [$memory getName]
  set clock_pin $memory_name/[[$iterm getMTerm] getName]
  set inputs {}
  set outputs {}
  foreach mterm [[$memory getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $memory_clock_pins} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs $memory_name/[$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $memory_name/[$mterm getName]
    }
  }
  set registers {}
  if {[llength $inputs]} {
    set registers [get_fanin -to [get_pins $inputs] -flat -startpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend registers {*}[get_fanout -from [get_pins $outputs] -flat -endpoints_only -only_cells]
  }
  set arrivals {}
  foreach cell $registers {
    set arrival [pin_arrival [get_full_name $cell]/CLK]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set source_net [[$buffer findITerm A] getNet]
  set before [pin_arrival $clock_pin]
  if {![llength $arrivals] || $before eq ""} {
    puts "clock: $clock_pin stays on [$source_net getName], no register arrivals"
    continue
  }
  set target [median $arrivals]

  # rank the candidates by arrival, then time the best few in place so that
  # the wire to each counts too
  set buffer_delay [expr {$before - [pin_arrival [$buffer getName]/A]}]
  set ranked {}
  foreach candidate $candidates {
    set arrival [pin_arrival [$candidate getName]/A]
    if {$arrival ne ""} {
      lappend ranked [list [expr {abs($arrival + $buffer_delay - $target)}] [[$candidate findITerm A] getNet]]
    }
  }
  set best_net $source_net
  set best_error [expr {abs($before - $target)}]
  set tried {}
  foreach pair [lsort -real -index 0 $ranked] {
    set trial_net [lindex $pair 1]
    if {[llength $tried] >= $memory_clock_trials || [lindex $pair 0] >= $best_error} {
      break
    }
    if {$trial_net eq $source_net || $trial_net in $tried} {
      continue
    }
    lappend tried $trial_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $trial_net
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival $clock_pin] - $target)}]
    if {$error < $best_error} {
      set best_net $trial_net
      set best_error $error
    }
  }
  if {[[$buffer findITerm A] getNet] ne $best_net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best_net
    estimate_parasitics -placement
  }
  puts [format "clock: %s by %s from %s, registers %d at median %.1f, pin %.1f, was %.1f" \
    $clock_pin [$buffer getName] [$best_net getName] [llength $arrivals] $target \
    [pin_arrival $clock_pin] $before]
}
detailed_placement

# The tree builder balances a block by the latest register in its timing
# view, which leaves most of the block's registers well ahead of the level's
# own. Where the level gives the gap at each corner (block_clock_gap), a
# chain of clock buffers goes in front of each block's clock pin, one buffer
# at a time, for as long as the worst corner comes closer to the gap.
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r (\S+):(\S+)} [string trim $line] -> early late] &&
        [string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "clock: no rising clock arrival at $pin"
}

proc gap_error {pin start} {
  set worst 0.0
  dict for {corner gap} $::block_clock_gap {
    set delay [expr {[rising_arrival $pin $corner] - [dict get $start $corner]}]
    set worst [expr {max($worst, abs($delay - $gap))}]
  }
  return $worst
}

if {[info exists block_clock_gap]} {
  set chain_master [$db findMaster $block_clock_buffer]
  estimate_parasitics -placement
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $tree_blocks} {
      continue
    }
    set iterm [$inst findITerm $block_clock_pin]
    set pin [get_pins [$inst getName]/$block_clock_pin]
    set pin_box [$iterm getBBox]
    set start [dict create]
    foreach corner [dict keys $block_clock_gap] {
      dict set start $corner [rising_arrival $pin $corner]
    }
    set error [gap_error $pin $start]
    set stages 0
    while 1 {
      set name [$inst getName]_clock_delay_$stages
      set buffer [odb::dbInst_create [block] $chain_master ${name}_buf]
      set net [odb::dbNet_create [block] $name]
      $net setSigType CLOCK
      set feed [$iterm getNet]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      detailed_placement
      estimate_parasitics -placement
      set trial [gap_error $pin $start]
      if {$trial >= $error} {
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
      }
      set error $trial
      incr stages
    }
    set delays [lmap corner [dict keys $block_clock_gap] {
      format "%s %.1f" $corner [expr {[rising_arrival $pin $corner] - [dict get $start $corner]}]
    }]
    puts "clock: [get_full_name $pin] behind $stages $block_clock_buffer, delay [join $delays {, }], worst error [format %.1f $error]"
  }
}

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
