# The grade's floorplan is the base's, and flow/bumps.py writes the same sources from the grade's top floorplan as from
# the base's, so the base's bump sources serve. make check-sources-9600 compares them.
include = ["signoff/scw_top_9600.limits.toml", "signoff/scw_top.sources.toml"]
design = "build/9600/src/designs/scw_top.json"

[vars]
stage = "6_final"

[files]
synth = "build/9600/eco_reset/scw_top/synth.v"
def = "build/9600/eco_reset/scw_top/$stage.def"
gds = "build/9600/eco_reset/scw_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scw_top_9600.func.sdc"]

# shift runs at 10 ns in every grade, so the base's constraints serve
[[mode]]
name = "shift"
sdc = ["constraints/scw_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["build/9600/src/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["build/9600/src/rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "scw_slice"
lef = "build/9600/scw_slice/scw_slice.lef"
gds = "build/9600/scw_slice/6_final.gds"
lib = { slow = "build/9600/scw_slice/scw_slice_SS.lib", typical = "build/9600/scw_slice/scw_slice_TT.lib", fast = "build/9600/scw_slice/scw_slice_FF.lib" }
report = "build/signoff/scw_slice_9600/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

[[allow]]
what = "constant_output"
names = ["axi_awlen[7]", "axi_awlen[6]", "axi_awlen[5]", "axi_awlen[4]", "axi_awlen[3]", "axi_awlen[2]"]
reason = "bursts have at most four beats, so the upper length bits are always 0"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[5]", "axi_awaddr[4]", "axi_awaddr[3]", "axi_awaddr[2]", "axi_awaddr[1]", "axi_awaddr[0]"]
reason = "every burst starts on a 64-byte line, so the low address bits are always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "axi_bresp[0]"]
reason = "only htrans[1] tells a transfer from IDLE or BUSY, and only bresp[1] tells an error response from OKAY or EXOKAY"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode passes the reset pins straight to the registers, driven by the tester in step with both shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_q", "u_crossing.acknowledge_q", "u_crossing.core_ready_q"]
reason = "request and acknowledge levels of the configuration handshake and the core end's ready level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.write_q", "u_crossing.index_q", "u_crossing.wdata_q", "u_crossing.rdata_q"]
reason = "request data and read data, held in their registers until the synchronized request or acknowledge is seen"

[[coverage.exclude]]
module = "scw_ahb_slave"
text = ["default: state <= READY;"]
reason = "the state register only ever holds the five encoded states, so the default arm is a defensive recovery that no input reaches"

[frozen]
start = "build/9600/scw_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "the slave's reset fix is a metal-only change on the grade's routed database, as on the base's: its gate is a spare cell that the grade placed, so every cell, fill and tap keeps its place, and the clock tree keeps its cells and sinks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
