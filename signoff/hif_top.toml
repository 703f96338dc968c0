include = ["signoff/hif_top.limits.toml", "signoff/hif_top.bumps.toml"]
design = "designs/hif_top.json"
patience = 3

[vars]
# the routed layout; -D layout=placed judges the placement
layout = "final"

[files]
synth = "build/hif_top/synth.v"
def = "build/hif_top/$layout.def"
gds = "build/hif_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hif_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hif_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/hif_sram_fault_pkg.sv", "models/fakeram7_256x256.sv"]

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
name = "hif_partition"
lef = "build/hif_partition/abstract.lef"
gds = "build/hif_partition/final.gds"
lib = { slow = "build/hif_partition/hif_partition_slow.lib", typical = "build/hif_partition/hif_partition_typical.lib", fast = "build/hif_partition/hif_partition_fast.lib" }

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ start an access alike, and IDLE and BUSY are both answered at once, so only htrans[1] is read"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "reset pins, asserted at any time and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_ahb_slave.ack", "u_ahb_slave.taken", "u_regfile.irq"]
reason = "handshake request into clk_core, and acknowledge, taken flag and interrupt level into hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.ahb_up", "u_ahb_slave.core_up"]
reason = "each domain's reset status, set once its synchronized reset is released, into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_addr", "u_ahb_slave.held_write", "u_ahb_slave.held_wdata"]
reason = "address, direction and write data, held while the request is high and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.response_rdata", "u_ahb_slave.response_error"]
reason = "read data and error, held while the acknowledge is high and taken on the synchronized acknowledge"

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
