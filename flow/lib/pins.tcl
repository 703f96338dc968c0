# Each level lists its pin groups as {edge from to patterns}: the ports of a
# group share one stretch of an edge, given in microns along it.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

foreach group $pin_groups {
  lassign $group edge from to patterns
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "pin group on $edge $from-$to matches no port: $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_distance_tracks -min_distance_in_tracks
