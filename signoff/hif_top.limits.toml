# hif_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the top's own estimate of 28,000

[limits]
ir_drop_pct = 2.0              # top share of 2.4% at workload power (3% at 1.25 x sustained)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]               # SRAM power for IR at one access per cycle (estimate)
fakeram7_256x256 = 8.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["clk_core", "hclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["sensor_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["image_*"]
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_frame_cycles"  # FIGURE frame_cycles, from the sustained workload run
max = 18000

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: four partitions, the bank spine and channels of 12 um at most
max = 231000
