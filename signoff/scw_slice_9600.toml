include = "signoff/scw_slice_9600.limits.toml"
design = "build/9600/src/designs/scw_slice.json"

# -D stage=2_place judges the placed database
[vars]
stage = "6_final"

[files]
synth = "build/9600/scw_slice/synth.v"
def = "build/9600/scw_slice/$stage.def"
gds = "build/9600/scw_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scw_slice_9600.func.sdc"]

# shift runs at 10 ns in every grade, so the base's constraints serve
[[mode]]
name = "shift"
sdc = ["constraints/scw_slice.shift.sdc"]

# the slice's port budgets at 833 ps, as the specification derives them (Speed grade 9600, Slice port budgets at 833 ps)
# They are planning values that the grade's placement may change: each must equal its delay in constraints/scw_slice_9600.func.sdc.
[[timing.port]]
name = ["west_lane0_*", "west_lane1_*", "west_drain_req_*", "west_spill_hold"]
modes = ["func"]
input_ns = [0.053, 0.62]

[[timing.port]]
name = ["east_lane0_*", "east_lane1_*", "east_drain_req_*", "east_spill_hold"]
modes = ["func"]
output_ns = [0.0, 0.225]

[[timing.port]]
name = ["east_credit*", "east_busy", "east_drain_valid", "east_drain_spill", "east_drain_hit", "east_drain_origin*", "east_drain_tag*", "east_drain_set*", "east_drain_line*"]
modes = ["func"]
input_ns = [0.0, 0.23]

[[timing.port]]
name = ["west_credit*", "west_busy", "west_drain_valid", "west_drain_spill", "west_drain_hit", "west_drain_origin*", "west_drain_tag*", "west_drain_set*", "west_drain_line*"]
modes = ["func"]
output_ns = [0.0, 0.615]

[[timing.port]]
name = ["core_rst", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.45]

# 30% of 833 ps
[[timing.port]]
name = ["west_scan_in*", "east_scan_ret_in*"]
modes = ["func"]
input_ns = [0.003, 0.2499]

[[timing.port]]
name = ["east_scan_out*", "west_scan_ret_out*"]
modes = ["func"]
output_pct = [0, 30]

# the minimum delays at the slice edges hold in shift mode too
[[timing.port]]
name = ["west_lane0_*", "west_lane1_*", "west_drain_req_*", "west_spill_hold"]
modes = ["shift"]
input_ns = [0.053, 3.0]

[[timing.port]]
name = ["west_scan_in*", "east_scan_ret_in*"]
modes = ["shift"]
input_ns = [0.003, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["west_scan_in*", "east_scan_ret_in*", "east_scan_out*", "west_scan_ret_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

[[allow]]
what = "constant_output"
names = ["east_lane0_target[3]", "east_lane1_target[3]", "east_drain_req_target[3]"]
reason = "the one-hot targets move down one place at each slice, so the top bit leaves every slice as 0"

[[allow]]
what = "unread_input"
names = ["east_credit[3]", "east_drain_origin[3]"]
reason = "credit and origin vectors move up one place at each slice, so the top bit from the east falls off"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode only selects the reset source, and the slice takes its reset already synchronized from the top"
