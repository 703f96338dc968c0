# The root clock gate is the clock gate on the clock port's own net, and its
# enable flop is the flop behind the gate's enable. Both are fixed beside the
# clock pin before global placement, so the tree starts at the gate.
set clock_port [[block] findBTerm $root_clock_port]
set root_gate NULL
foreach iterm [[$clock_port getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set root_gate [$iterm getInst]
  }
}
if {$root_gate eq "NULL"} {
  error "no clock gate on $root_clock_port"
}
lassign [flop_behind [[$root_gate findITerm ENA] getNet]] enable_flop inversions
if {$enable_flop eq "NULL"} {
  error "no flop behind the enable of [$root_gate getName]"
}

# first free sites inward from the pin, in the pin's row
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row NULL
foreach candidate [[block] getRows] {
  set box [$candidate getBBox]
  if {[$box xMax] < $pin_x - 40 * [dbu] || [$box xMax] + 40 * [dbu] < $pin_x} {
    continue
  }
  if {$row eq "NULL" || abs([$box yMin] - $pin_y) < abs([[$row getBBox] yMin] - $pin_y)} {
    set row $candidate
  }
}
set row_box [$row getBBox]
set row_y [$row_box yMin]
set row_height [$row_box dy]
set site_width [[$row getSite] getWidth]
set fixed {}
foreach inst [[block] getInsts] {
  if {[$inst isPlaced] && [$inst getPlacementStatus] ne "PLACED"} {
    lappend fixed [$inst getBBox]
  }
}

proc overlaps_fixed {x y width height boxes} {
  foreach box $boxes {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set x [expr {[$row_box xMax] - round($root_gate_inset * [dbu])}]
foreach inst [list $root_gate $enable_flop] {
  set width [[$inst getMaster] getWidth]
  set x [expr {[$row_box xMin] + (($x - $width - [$row_box xMin]) / $site_width) * $site_width}]
  while {[overlaps_fixed $x $row_y $width $row_height $fixed]} {
    set x [expr {$x - $site_width}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend fixed [$inst getBBox]
  puts [format "root gate: %s at %.3f %.3f" [$inst getName] [um $x] [um $row_y]]
}
