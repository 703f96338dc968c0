include = "signoff/hif_partition.limits.toml"
design = "designs/hif_partition.json"
patience = 2

[vars]
# the routed layout; -D layout=placed judges the placement
layout = "final"

[files]
synth = "build/hif_partition/synth.v"
def = "build/hif_partition/$layout.def"
gds = "build/hif_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hif_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hif_partition_shift.sdc"]

[[timing.port]]
name = ["clk_core"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/hif_sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/macros/fakeregfile_128x64.lef"
model = ["models/hif_sram_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/macros/fakeregfile_64x64.lef"
model = ["models/hif_sram_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/hif_sram_fault_pkg.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/hif_sram_fault_pkg.sv", "models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_en is low outside shift"

[power]
workload = "test=workload"
# frames 2 and 3, without the configuration and the pipeline fill
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
