set place_density 0.70
set keep_port_buffers 1

# root clock gate and its enable flop at the clock pin
set root_clock_port clk_core
set root_gate_inset 1.0
source $flow_dir/lib/root_gate.tcl
