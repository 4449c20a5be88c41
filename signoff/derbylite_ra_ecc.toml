include = "signoff/derbylite_ra.limits.toml"
name = "derbylite_ra_ecc"
design = "build/ecc/design.json"
# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["axi_clk", "clk"]]

# The layout files, the [frozen] table against the base's final database and
# the revision's own goals are added with the revision's flow. Until then this
# file serves the bench, which make ecc-bench runs on the patched sources.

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
workload = "test=ecc_workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
