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
