# the Verilog netlist of a level's layout, for simulation
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set physical {}
foreach master [[ord::get_db_block] getInsts] {
  set name [[$master getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp5)} $name] && [lsearch -exact $physical $name] < 0} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT), without [join $physical {, }]"
