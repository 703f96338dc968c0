read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros, without the supply grid
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 5} {
    lappend hidden -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE)
