# times in ps, loads in fF

# clk_core
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode
# test_mode comes from the top's pin, which is tied low outside scan
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan, and shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk_core]

# every port is registered at both ends, and the top's side of the hop is 400 ps
set inputs [get_ports {rst_n partition_id[*] part_enable
    tm_rd_valid tm_rd_lane[*] tm_rd_data[*]
    pass_start pass_num[*] pass_shift[*] pass_det_shift[*] pass_first pass_flush
    coef_wr_valid coef_wr_addr[*] coef_wr_data[*]
    drain_start image_ready mbist_start scan_in[*]}]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$core -max 400 $outputs
set_output_delay {*}$core -min 0 $outputs
