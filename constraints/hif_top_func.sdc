# times in ps, loads in fF

# clk_core
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 21 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode
# test_mode is tied low on the board in this mode, so the test clock mux
# passes hclk and the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan, and shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the transpose banks have a typical Liberty view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core hclk}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set bus [at_mean_arrival hclk]

# sensor stream
set sensor_in [get_ports {sensor_valid sensor_sof sensor_data[*]}]
set_input_delay {*}$core -max 320 $sensor_in
set_input_delay {*}$core -min 0 $sensor_in
set_output_delay {*}$core -max 320 [get_ports sensor_ready]
set_output_delay {*}$core -min 0 [get_ports sensor_ready]

# image stream
set_input_delay {*}$core -max 280 [get_ports image_ready]
set_input_delay {*}$core -min 0 [get_ports image_ready]
set image_out [get_ports {image_valid image_sof image_eof image_data[*]}]
set_output_delay {*}$core -max 280 $image_out
set_output_delay {*}$core -min 0 $image_out

# ahb-lite
set ahb_in [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set_input_delay {*}$bus -max 1100 $ahb_in
set_input_delay {*}$bus -min 0 $ahb_in
set ahb_out [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$bus -max 1100 $ahb_out
set_output_delay {*}$bus -min 0 $ahb_out

# scan chains, idle in this mode
set_input_delay {*}$core -max 213 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 213 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# The partitions' chains run from the south pins to the partitions' pin
# groups in mid-outline. With scan_en and test_mode at 0 every scan input
# reaches only deselected inputs of scan flops and chain heads: equivalence
# of each level's final netlist with its RTL, which reads no scan input in
# this mode, proves that no register depends on them. Their setup is
# therefore checked over two cycles, and hold at the same edge as before.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]
# The partitions' chain heads load only while test_mode is 1, so in this
# mode their outputs hold, as the same equivalence shows. Their 240 um to
# the south pins is checked over two cycles, and hold at the same edge.
set_multicycle_path -setup 2 -through [get_pins {u_partition_*/scan_out[*]}]
set_multicycle_path -hold 1 -through [get_pins {u_partition_*/scan_out[*]}]

# resets
# rst_core_n and hresetn are asserted at any time and released through the
# reset synchronizers, so their paths are bounded to a core period
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_core_n hresetn}]
# the release is synchronized, so removal at the first stage needs no hold check
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

# hclk and clk_core crossings
# the ahb request and the hclk reset status enter clk_core through two-flop
# synchronizers, with the address and write data held beside the request, and
# the bound keeps the held data ahead of the synchronized request
set_max_delay 709 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# the clocks keep no fixed phase, so a hold check between them means nothing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# the acknowledge, the taken flag, the core reset status and the interrupt
# level enter hclk through two-flop synchronizers, with the read data and
# error held beside the acknowledge, and the bound keeps the held data ahead
# of the synchronized acknowledge
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# the clocks keep no fixed phase, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
