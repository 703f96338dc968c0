# hif_partition: the specification's limits for one hardened partition
kind = "block"
kit = "asap7"
cells = 148000                 # ceiling: twice the partition's estimate of 74,000

[limits]
ir_drop_pct = 0.4              # partition share of 2.4% at workload power (3% at 1.25 x sustained)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]               # SRAM power for IR at one access per cycle (estimates)
fakeram_256x128 = 4.5
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0
fakeram7_128x64 = 2.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 63% starting utilization, 2:1 (122.688 x 246.240 um)
min = 29900
max = 30300
