# times in ps, loads in fF

# test clock
create_clock -name clk_test -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# scan mode
# test_mode is tied high by the tester, so the test clock mux clocks the hclk
# domain from clk_core and the reset pins drive the synchronized resets
set_case_analysis 1 [get_ports test_mode]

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
set test [at_mean_arrival clk_test]

# every other pin against the test clock
# scan_en switches in this mode, so shift and capture are both timed
set inputs [get_ports {rst_core_n hresetn hclk scan_en scan_in[*]
    sensor_valid sensor_sof sensor_data[*] image_ready
    hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set_input_delay {*}$test -max 3000 $inputs
set_input_delay {*}$test -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$test -max 3000 $outputs
set_output_delay {*}$test -min 0 $outputs
