models/hif_sram_fault_pkg.sv
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
tests/unit/common/ICGx1_ASAP7_75t_R.sv
rtl/common/hif_clock_gate.sv
rtl/macros/hif_delay_ram_128.sv
rtl/macros/hif_delay_ram_64.sv
rtl/partition/hif_twiddle_rom_a.sv
rtl/partition/hif_twiddle_rom_b.sv
rtl/partition/hif_twiddle_rom_c.sv
rtl/partition/hif_lane_booth.sv
rtl/partition/hif_lane_cmul.sv
rtl/partition/hif_lane_input.sv
rtl/partition/hif_lane_bf_ram.sv
rtl/partition/hif_lane_bf_flop.sv
rtl/partition/hif_lane_twiddle.sv
rtl/partition/hif_lane_output.sv
rtl/partition/hif_lane.sv
tests/unit/lane/tb_lane.sv
