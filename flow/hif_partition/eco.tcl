# setup and hold on extracted wires, rerouted round by round; the shift
# round has setup to spare and repairs hold alone in effect
set hold_margin [expr {$mode eq "func" ? 2 : 5}]
repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
