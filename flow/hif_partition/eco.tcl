# Setup and hold on extracted wires, rerouted round by round. Both rounds
# keep the same hold margin, so the shift round, which cannot see
# functional setup, finds the paths the two modes share already padded
# and repairs the scan paths alone.
set routed_rounds 2
set routed_setup_margin 0
set routed_hold_margin 5
set routed_design_repair 1
