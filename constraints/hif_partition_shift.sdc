# times in ps, loads in fF

# test clock
create_clock -name clk_test -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# scan mode
# test_mode comes from the top's pin, which the tester ties high
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the sum banks, delay memories and coefficient table have a typical Liberty view only
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_core]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk_test]

# every other pin against the test clock
# scan_en switches in this mode, so shift and capture are both timed
set inputs [get_ports {rst_n partition_id[*] part_enable
    tm_rd_valid tm_rd_lane[*] tm_rd_data[*]
    pass_start pass_num[*] pass_shift[*] pass_det_shift[*] pass_first pass_flush
    coef_wr_valid coef_wr_addr[*] coef_wr_data[*]
    drain_start image_ready mbist_start scan_en scan_in[*]}]
set_input_delay {*}$test -max 3000 $inputs
set_input_delay {*}$test -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$test -max 3000 $outputs
set_output_delay {*}$test -min 0 $outputs
