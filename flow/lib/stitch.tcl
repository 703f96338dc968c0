# SI takes the QN of the flop before, so a bit is inverted at every flop of
# a chain; scan_chains.rpt counts the inversions.

# a tie cell whose net is left without loads
proc remove_idle_driver {net {inst NULL}} {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
    }
  }
  if {$inst eq "NULL"} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

set chain_count $scan_chains
set db [ord::get_db]

# clock domain of each flop, by a walk from the clock ports through gates,
# buffers and muxes; the first port to reach a flop names its domain
set domain [dict create]
foreach port $scan_clock_ports {
  set queue [list [[[block] findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![dict exists $domain [$inst getName]]} {
          dict set domain [$inst getName] $port
        }
        continue
      }
      if {[is_block_master [$inst getMaster]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}

# flops that already drive a scan output in the RTL close their chain
set heads [dict create]
set head_names [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [[block] findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  lassign [flop_behind [$port getNet]] head inversions
  if {$head ne "NULL"} {
    dict set heads $chain [list $head $inversions]
    dict set head_names [$head getName] $chain
  }
}

# A synchronizer's first stage is followed by its own second stage, so the
# metastable flop feeds nothing else and no chain ends on it.
set second_stage [dict create]
set by_stem [dict create]
foreach inst [[block] getInsts] {
  if {[scan_flop $inst] && [regexp {^(.*)\$_[A-Z_]+$} [$inst getName] -> stem]} {
    dict set by_stem $stem $inst
  }
}
dict for {stem inst} $by_stem {
  if {[regexp {^(.*)\.meta(\\\[[0-9]+\\\])?$} $stem -> prefix bit]} {
    set partner [expr {[dict exists $by_stem $prefix.q$bit] ? [dict get $by_stem $prefix.q$bit] : "NULL"}]
    if {$partner eq "NULL"} {
      error "synchronizer stage [$inst getName] has no second stage"
    }
    dict set second_stage [$inst getName] $partner
  }
}
set followers [dict create]
dict for {name partner} $second_stage {
  dict set followers [$partner getName] 1
}

# Units of one flop, or of a synchronizer pair, in the order of
# scan_domain_order. With scan_walk "bands" the walk is a serpentine over
# bands of rows. With "strips" each chain takes an upright strip, up its
# west half and down its east half, so that both ends of every chain lie at
# the south edge beside the scan pins.
set units {}
foreach inst [[block] getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $head_names $name] || [dict exists $followers $name]} {
    continue
  }
  lassign [inst_center $inst] x y
  set band [expr {int($y / $scan_band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  lappend units [list [lsearch $scan_domain_order $clock] $band $key $members $x $y]
}

set order {}
if {$scan_walk eq "bands"} {
  set units [lsort -real -index 2 $units]
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]
  foreach unit $units {
    lappend order {*}[lindex $unit 3]
  }
} elseif {$scan_walk eq "strips"} {
  set units [lsort -real -index 4 $units]
  set units [lsort -integer -index 0 $units]
  set flop_total 0
  foreach unit $units {
    incr flop_total [llength [lindex $unit 3]]
  }
  set flop_total [expr {$flop_total + [dict size $heads]}]

  # cut by the chains' lengths, then walk each strip
  set position 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {($flop_total * ($chain + 1)) / $chain_count - ($flop_total * $chain) / $chain_count}]
    if {[dict exists $heads $chain]} {
      incr target -1
    }
    set strip {}
    set count 0
    while {$position < [llength $units] && ($count < $target || $chain == $chain_count - 1)} {
      set unit [lindex $units $position]
      lappend strip $unit
      incr count [llength [lindex $unit 3]]
      incr position
    }

    # Each domain of the strip walks its own loop, so the chain changes
    # clock tree as seldom as the bands walk does. The scan ports are timed
    # against the first domain, so its southmost unit is kept back to end
    # the chain after the other domains' loops.
    set last {}
    foreach domain_index [lsort -integer -unique [lmap unit $strip {lindex $unit 0}]] {
      set part [lsort -real -index 4 [lsearch -all -inline -index 0 -integer $strip $domain_index]]
      if {$domain_index == 0 && [llength $part] > 1} {
        set south [lindex [lsort -real -index 5 $part] 0]
        set last $south
        set part [lsearch -all -inline -not -exact $part $south]
      }
      set half [expr {[llength $part] / 2}]
      set west [lsort -real -increasing -index 5 [lrange $part 0 [expr {$half - 1}]]]
      set east [lsort -real -decreasing -index 5 [lrange $part $half end]]
      set loop [concat $west $east]
      foreach unit $loop {
        lappend order {*}[lindex $unit 3]
      }
    }
    if {$last ne ""} {
      lappend order {*}[lindex $last 3]
    }
  }
} else {
  error "scan: unknown scan_walk $scan_walk"
}

# balanced cuts, the RTL's head flop last
set total [expr {[llength $order] + [dict size $heads]}]
set report [open $build/scan_chains.rpt w]
puts $report [format "%-6s %6s %11s  %s" chain flops inversions "first / last"]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_count [expr {[dict exists $heads $chain] ? 1 : 0}]
  set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count - $head_count}]
  set stop [expr {$start + $length}]
  # keep a synchronizer pair in one chain
  if {$stop < [llength $order] && [dict exists $followers [[lindex $order $stop] getName]]} {
    incr stop
  }
  set members [lrange $order $start [expr {$stop - 1}]]
  set start $stop
  set inversions 0
  if {$head_count} {
    lassign [dict get $heads $chain] head tail_inversions
    lappend members $head
  }

  set previous [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr inversions
  }

  # Without a head flop the scan output is tied off in the RTL: the cell
  # that drives the port takes the last QN in place of the tie.
  if {!$head_count} {
    set port_net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $port_net]
    set tail_inversions 0
    if {$driver ne "NULL" && [single_input_cell [[$driver getInst] getMaster]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
      if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        set tail_inversions 1
      }
      remove_idle_driver $tie_net
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
        remove_idle_driver NULL [$driver getInst]
      }
      set last [lindex $members end]
      set buffer [odb::dbInst_create [block] [$db findMaster $scan_out_buffer] scan_out_buf_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
      $buffer setPlacementStatus PLACED
    }
  }
  incr inversions $tail_inversions
  puts $report [format "%-6d %6d %11d  %s / %s" $chain [llength $members] $inversions \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
if {$start != [llength $order]} {
  error "scan: [expr {[llength $order] - $start}] flops left out of the chains"
}
close $report

# scan_en tree
# Old buffers on scan_en go; their loads are regrouped by location under new
# buffers, a level at a time, until few enough remain for the port.
set enable_net [[[block] findBTerm scan_en] getNet]
set loads {}
set old_buffers {}
set queue [list [list $enable_net 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[single_input_cell $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* [$master getName]]}]]
      lappend old_buffers $inst
    } elseif {$parity} {
      error "scan: [$inst getName] takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set out [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc iterm_location {iterm} {
  return [inst_center [$iterm getInst]]
}

set level_index 0
set enable_buffers {}
foreach {bin buffer_master} $scan_enable_levels {
  if {[llength $loads] <= $scan_enable_port_fanout} {
    break
  }
  incr level_index
  set groups [dict create]
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    dict lappend groups "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" $iterm
  }
  set next {}
  set count 0
  dict for {cell members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [iterm_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name scan_en_l${level_index}_$count
    set net [odb::dbNet_create [block] $name]
    set buffer [odb::dbInst_create [block] [$db findMaster $buffer_master] ${name}_buf]
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    $buffer setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
    $buffer setPlacementStatus PLACED
    lappend enable_buffers $buffer
    lappend next [$buffer findITerm A]
    incr count
  }
  puts "scan: scan_en level $level_index, $count buffers of $buffer_master for [llength $loads] loads"
  set loads $next
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}

# Later repairs see scan_en's slack in func only and would shrink the
# tree's buffers below what the slew limit needs.
foreach buffer $enable_buffers {
  $buffer setDoNotTouch 1
}
connect_supplies
puts "scan: [llength $order] flops and [dict size $heads] head flops in $chain_count chains"
