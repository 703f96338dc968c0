# one mode and corner in a session of its own
set level $::env(LEVEL)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# The project's constraints measure the mean clock arrival, so the tree
# counts as built and the wires are annotated before they are read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the constraints in numbers: the raw copy, and the clock arrival at each reference pin
if {[info exists ::env(RAW_SDC)]} {
  write_sdc -digits 4 $::env(RAW_SDC)
  set raw [open $::env(RAW_SDC)]
  set text [read $raw]
  close $raw
  set arrivals [open $::env(RAW_SDC).arrivals w]
  foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
    regexp {\{([^\}]+)\}} $name -> pin
    set object [get_pins $pin]
    puts $arrivals [format "%s %.4f %.4f" $pin \
      [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
  }
  close $arrivals
}

# worst slack, then each port's
set figures [open $::env(TIMING_OUT).tmp w]
puts $figures [format "wns setup %.4f" [sta::worst_slack -max]]
puts $figures [format "wns hold %.4f" [sta::worst_slack -min]]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $figures [format "port %s %s %s" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}

# Paths through the partitions' data pins, one for each endpoint, are listed
# for the flat comparison. Clock and scan pins are left out, since flat timing
# counts port budgets from the mean arrival of the whole chip.
set partitions {}
foreach cell [get_cells -quiet u_partition_*] {
  if {[get_property $cell ref_name] eq "hif_partition"} {
    lappend partitions $cell
  }
}
foreach direction {input output} label {into out} {
  set pins {}
  foreach pin [get_pins -of_objects $partitions] {
    set name [file tail [get_full_name $pin]]
    if {[get_property $pin direction] eq $direction && $name ne "clk_core" && ![string match scan_* $name]} {
      lappend pins $pin
    }
  }
  if {[llength $partitions] > 0 && [llength $pins] == 0} {
    error "handoff timing: no $direction pins on the partitions"
  }
  foreach {check side} {setup max hold min} {
    if {[llength $pins] == 0} {
      break
    }
    foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 -endpoint_path_count 1] {
      puts $figures [format "path %s %s %s %s %.4f" $label $check [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
close $figures
file rename -force $::env(TIMING_OUT).tmp $::env(TIMING_OUT)
