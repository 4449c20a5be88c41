include = "signoff/derbylite_ra.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/derbylite_ra.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/derbylite_ra.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sram/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot*", "s_axi_arprot*"]
reason = "AXI4-Lite protection attributes carry no meaning for this slave"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# scan ports at the functional clocks
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every data port during scan shift, held by the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk flops to the axi_clk flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer for assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer that stays out of the scan chains"
