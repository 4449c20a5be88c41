# Metal revision 1 of the revision with ECC allowance: the
# register changes of eco/metal1 made on spare cells of release 1.2's final
# layout, whose base layers, pins and clock tree stay as they were (make
# metal1; flow.mk). It builds only at commit b4a7511.
include = "signoff/derbylite_ra.limits.toml"
name = "derbylite_ra_ecc_metal1"
design = "build/ecc_metal1/design.json"
# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/ecc_metal1/flow/1_synth.v"
odb = "build/ecc_metal1/flow/6_final.odb"
gds = "build/ecc_metal1/flow/6_final.gds"

# No cell is added, removed, resized or moved, and no wire, via or fill
# on M6, M7, V5 or V6 changes; the flip-flops, clock cells and sinks of the
# clock tree stay as release 1.2 left them.
[frozen]
start = "build/ecc/flow/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "V5", "V6"]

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of a response is always 0"

[[allow]]
what = "constant_output"
names = ["sol_data[31]", "sol_data[32]", "sol_data[33]", "sol_data[34]", "sol_data[35]", "sol_data[36]", "sol_data[37]", "sol_data[38]", "sol_data[39]", "sol_data[40]", "sol_data[41]", "sol_data[42]", "sol_data[43]", "sol_data[44]", "sol_data[45]", "sol_data[46]", "sol_data[47]", "sol_data[48]", "sol_data[49]", "sol_data[50]", "sol_data[51]", "sol_data[52]", "sol_data[53]", "sol_data[54]", "sol_data[55]", "sol_data[56]", "sol_data[57]", "sol_data[58]", "sol_data[59]", "sol_data[60]", "sol_data[61]", "sol_data[62]", "sol_data[63]"]
reason = "bits 63:31 of a solution word are zero in both word kinds (interface document, section Solutions)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at an aligned address, so the two low address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the writable registers (CTRL bits 1:0, SPARES bits 2:0 and 11:8) use none of these data bits and neither upper byte lane"
