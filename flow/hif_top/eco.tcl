# Hold buffers from the estimated rounds sit on the spine's long write
# paths, where extracted wires give hold to spare and setup misses. Those on
# a path that misses setup go before the repair, which then pads hold again
# where the extracted wires need it.
if {$mode eq "func"} {
  set late {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && [get_property [get_pins $name/Y] slack_max] < 0} {
      lappend late $name
    }
  }
  puts "eco: [llength $late] hold buffers on paths that miss setup"
  if {[llength $late]} {
    global_route -start_incremental
    remove_buffers {*}$late
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter $droute_end_iter -verbose 1
  }
}

# Routed repair: setup and hold on extracted wires, rerouted round by round.
# The shift round mends only hold that misses and leaves slew and load alone,
# because it cannot see functional setup: its repeaters on the long spine
# nets took run top-8's functional setup from -15 to -253 ps.
set routed_rounds 3
# The routed repair's own extraction reads a few ps kinder than sign-off's
# (run top-8: +4.5 ps against -1.2 ps), so functional setup keeps 5 ps.
set routed_setup_margin [expr {$mode eq "func" ? 5 : 0}]
set routed_hold_margin [expr {$mode eq "func" ? 2 : 0}]
# Slew and load are not repaired in either mode: in run top-10 every
# functional round that repaired them lost 60 to 80 ps of setup and was
# undone, while sign-off's electrical check passed without them.
set routed_design_repair 0

# Registers whose data a port reaches, or that drive a port, through buffers
# and inverters alone (scan_en's tree to the SE pins aside) must be clocked
# near the mean of their clock's port registers, 5% of the period at
# sign-off. The scan chains' ends stand wherever the stitching put them, and
# one was 36.4 ps late on the routed layout while the tree's estimate had it
# 9 ps late (run top-14). So on extracted wires each port register further
# off than port_skew_target moves to the leaf of its own branch, within
# port_skew_reach, whose arrival brings it closest to the mean.
proc port_registers {} {
  set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
  set found [dict create]
  foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
      continue
    }
    if {[$port getIoType] eq "OUTPUT"} {
      set flop [lindex [flop_behind $net] 0]
      if {$flop ne "NULL"} {
        dict set found [$flop getName] $flop
      }
      continue
    }
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] in {D SI}} {
            dict set found [$inst getName] $inst
          }
        } elseif {[single_input_cell [$inst getMaster]]} {
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# the net above a clock net's buffers, and above its clock gates too
proc clock_source {net through_gates} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  return $net
}

# leaf buffers of a branch that clock registers
proc branch_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend queue $out
      foreach load [$out getITerms] {
        if {[scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

proc late_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

if {$round eq "func"} {
  set groups [dict create]
  foreach flop [port_registers] {
    set iterm [$flop findITerm CLK]
    dict lappend groups [[clock_source [$iterm getNet] 1] getName] [list $flop [late_arrival [$flop getName]/CLK]]
  }
  set moves {}
  dict for {source members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    foreach member $members {
      lassign $member flop arrival
      if {abs($arrival - $mean) <= $port_skew_target} {
        continue
      }
      set own_net [[$flop findITerm CLK] getNet]
      set own_leaf [net_driver $own_net]
      if {$own_leaf eq "NULL"} {
        continue
      }
      set wire [expr {$arrival - [late_arrival [[$own_leaf getInst] getName]/Y]}]
      lassign [inst_center $flop] x y
      set best_net $own_net
      set best_error [expr {abs($arrival - $mean)}]
      foreach leaf [branch_leaves [clock_source $own_net 0]] {
        lassign [inst_center $leaf] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $port_skew_reach} {
          continue
        }
        set error [expr {abs([late_arrival [$leaf getName]/Y] + $wire - $mean)}]
        if {$error < $best_error} {
          set best_net [[$leaf findITerm Y] getNet]
          set best_error $error
        }
      }
      puts [format "eco: port register %s at %.1f against mean %.1f of %s, to %s for about %.1f" \
        [$flop getName] $arrival $mean $source [$best_net getName] [expr {$mean + ($best_error)}]]
      if {$best_net ne $own_net} {
        lappend moves [list [$flop findITerm CLK] $own_net $best_net]
      }
    }
  }
  puts "eco: [llength $moves] port registers to other leaves"
  if {[llength $moves]} {
    global_route -start_incremental
    set touched [dict create]
    foreach move $moves {
      lassign $move iterm old_net new_net
      $iterm disconnect
      $iterm connect $new_net
      dict set touched [$old_net getName] $old_net
      dict set touched [$new_net getName] $new_net
    }
    foreach net [dict values $touched] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $droute_end_iter -verbose 1
  }
}
