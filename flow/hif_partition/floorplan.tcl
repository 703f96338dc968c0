# outline
set cell_area [std_cell_area]
set fixed_area [macro_area]
set width $die_width
set height $die_height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
puts [format "outline %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of macros (%.1f%%)" \
  $width $height $cell_area $fixed_area [expr {100.0 * ($cell_area + $fixed_area) / ($width * $height)}]]

# port stretch at the south end of the east edge
set port_count [llength [[block] getBTerms]]
set pins_south 2.0
set pins_north [expr {$pins_south + ceil($port_count * $pin_pitch * 1.05)}]
set pin_groups [list [list right $pins_south $pins_north "*"]]

# macros by kind
set sum_banks [insts_of_master fakeram_256x128]
set coef_table [lindex [insts_of_master fakeram7_128x64] 0]
set delay_long [insts_of_master fakeregfile_128x64]
set delay_short [insts_of_master fakeregfile_64x64]
if {[llength $sum_banks] != 4 || $coef_table eq "" || [llength $delay_long] != 2 || [llength $delay_short] != 2} {
  error "partition macros: expected 4 sum banks, 1 coefficient table and 2 + 2 delay memories"
}

# The lane of a delay memory is read from its instance path (lane 0 or 1),
# so the macros follow the RTL's hierarchy, not the order of the netlist.
proc lane_of {inst} {
  if {[regexp {lane[^.]*?([01])} [$inst getName] -> lane]} {
    return $lane
  }
  error "no lane in the instance path of [$inst getName]"
}

set edge $core_margin
set gap [expr {2 * $macro_halo + 0.4}]
set east [expr {$width - $core_margin}]
set north [expr {$height - $core_margin}]

# sum banks: two facing pairs along the north edge, pins into the channel
# between each pair where the accumulate logic sits
lassign [master_size [lindex $sum_banks 0]] bank_w bank_h
set bank_y [expr {$north - $bank_h}]
set free [expr {$east - $edge - 4 * $bank_w}]
set channel [snap_down [expr {($free - 2 * $gap) / 2.0}] $macro_grid_x]
set pair_east [expr {$east - 2 * $bank_w - $channel}]
set bank_x [list $edge [expr {$edge + $bank_w + $channel}] $pair_east [expr {$pair_east + $bank_w + $channel}]]
foreach inst $sum_banks x $bank_x orient {MY R0 MY R0} {
  put_macro $inst $x $bank_y $orient
}
set lanes_top [expr {$bank_y - $gap}]

# coefficient table on the east edge between the lane bands, above the ports
lassign [master_size $coef_table] coef_w coef_h
set coef_y [expr {max($lanes_top / 2.0 - $coef_h / 2.0, $pins_north + $gap)}]
put_macro $coef_table [expr {$east - $coef_w}] $coef_y R0

# Delay memories at the east (input) end of each lane band, pins west, one
# above the other. Side by side, the nets of the eastern one crossed the
# western one's pin edge and left it unroutable.
set band_height [expr {$lanes_top / 2.0}]
set port_depth 14.0
foreach lane {0 1} {
  set long [lsearch -inline -all -regexp [lmap inst $delay_long {list [lane_of $inst] $inst}] "^$lane "]
  set short [lsearch -inline -all -regexp [lmap inst $delay_short {list [lane_of $inst] $inst}] "^$lane "]
  if {[llength $long] != 1 || [llength $short] != 1} {
    error "lane $lane: expected one delay memory of each size"
  }
  set long [lindex $long 0 1]
  set short [lindex $short 0 1]
  lassign [master_size $long] long_w long_h
  lassign [master_size $short] short_w short_h
  set x_delay [expr {$east - $coef_w - $port_depth - max($long_w, $short_w)}]
  set y_mid [expr {$band_height * ($lane + 0.5)}]
  set y_low [expr {$y_mid - ($long_h + $gap + $short_h) / 2.0}]
  put_macro $short $x_delay $y_low R0
  put_macro $long $x_delay [expr {$y_low + $short_h + $gap}] R0
}
