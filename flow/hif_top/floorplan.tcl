# partitions by master, indexed by the generate index in their path
set partitions [dict create]
foreach inst [insts_of_master hif_partition] {
  if {![regexp {\[?([0-3])\]?} [$inst getName] -> index]} {
    error "no partition index in [$inst getName]"
  }
  dict set partitions $index $inst
}
set banks [insts_of_master fakeram7_256x256]
if {[dict size $partitions] != 4 || [llength $banks] != 16} {
  error "top macros: expected 4 partitions and 16 transpose banks"
}
lassign [master_size [dict get $partitions 0]] part_w part_h
lassign [master_size [lindex $banks 0]] bank_w bank_h

# outline from the partitions and the spine
set spine_w [expr {2 * $spine_margin + 4 * $bank_w + 2 * $bank_channel + $bank_pair_gap}]
set width [snap_up [expr {2 * ($core_margin + $part_w + $partition_channel) + $spine_w}] 0.216]
set height [snap_nearest [expr {2 * ($core_margin + $part_h) + $sensor_channel}] 2.16]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
puts [format "outline %.3f x %.3f um, spine %.1f um wide" $width $height $spine_w]

# Partition pins are on M4 (tracks at 0.012 + 0.048 k). A copy that is
# flipped in y needs its origin at 0.024 - height modulo 0.048 to keep them
# on the top's tracks; x only needs the site grid.
proc put_partition {inst x y orient} {
  lassign [master_size $inst] w h
  set x [snap_nearest $x 0.054]
  if {$orient in {MX R180}} {
    set residue [expr {fmod(0.024 - $h, 0.048)}]
  } else {
    set residue 0.0
  }
  set core [[block] getCoreArea]
  set y [expr {round(($y - $residue) / 0.048) * 0.048 + $residue}]
  if {$y + $h > [um [$core yMax]]} {
    set y [expr {$y - 0.048}]
  } elseif {$y < [um [$core yMin]]} {
    set y [expr {$y + 0.048}]
  }
  set y [expr {round($y * 1000.0) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set west $core_margin
set east [expr {$width - $core_margin - $part_w}]
set north [expr {$height - $core_margin - $part_h}]
set south $core_margin
put_partition [dict get $partitions 0] $west $north R0
put_partition [dict get $partitions 1] $west $south MX
put_partition [dict get $partitions 2] $east $north MY
put_partition [dict get $partitions 3] $east $south R180

# transpose banks: two groups of two rows by four columns, each row two
# column pairs whose pins face the logic channel between them
set spine_x [expr {$core_margin + $part_w + $partition_channel + $spine_margin}]
set column_x [list $spine_x [expr {$spine_x + $bank_w + $bank_channel}]]
set pair_x [expr {$spine_x + 2 * $bank_w + $bank_channel + $bank_pair_gap}]
lappend column_x $pair_x [expr {$pair_x + $bank_w + $bank_channel}]
set top_row [expr {$height - $core_margin - $spine_margin - $bank_h}]
set south_row [expr {$core_margin + $south_end}]
set row_y [list $top_row [expr {$top_row - $bank_h - $bank_row_gap}] \
  [expr {$south_row + $bank_h + $bank_row_gap}] $south_row]
set index 0
foreach y $row_y {
  foreach x $column_x orient {MY R0 MY R0} {
    put_macro [lindex $banks $index] $x $y $orient
    incr index
  }
}

# pins: sensor on the west and image on the east, level with the channel
# between the partitions; bus, clocks, resets and test on the south edge
# under the spine
set channel_low [expr {$core_margin + $part_h + 1.0}]
set channel_high [expr {$height - $core_margin - $part_h - 1.0}]
set spine_low [expr {$spine_x + 10.0}]
set spine_high [expr {$spine_x + $spine_w - 2 * $spine_margin - 10.0}]
set pin_groups [list \
  [list left $channel_low $channel_high {sensor_*}] \
  [list right $channel_low $channel_high {image_*}] \
  [list bottom $spine_low $spine_high {clk_core rst_core_n hclk hresetn h* irq scan_* test_mode}]]
