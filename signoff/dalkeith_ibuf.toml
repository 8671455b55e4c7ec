include = ["signoff/dalkeith_ibuf.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 3

[vars]
results = "build/flow/results/asap7/dalkeith_ibuf/base"
synth = "build/flow/synth/base/dalkeith_ibuf.v"

[files]
synth = "$synth"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each clock that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_write.write_gray", "g_lane*.u_lane.u_read.read_gray"]
stages = 3
reason = "Gray-coded lane store pointers, each taken by a three-stage synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_rx_reset_sync.stage[1]", "g_lane*.u_lane.u_write.overflow", "g_lane*.u_lane.clear_request",
        "g_lane*.u_lane.u_write.u_clear_sync.stage[1]"]
reason = "lane reset status, sticky overflow and the four-phase overflow clear, each a level taken by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.acknowledge", "u_core_reset_sync.stage[1]"]
reason = "register request and acknowledge of the four-phase handshake, and the core reset seen by the slave, each a level taken by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane.u_write.header*"]
reason = "sync header array, fetched only for entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_addr", "u_ahb.request_write", "u_ahb.request_wdata", "u_regs.response_rdata"]
reason = "address, write data and read data, held from before their request or acknowledge rises until it falls"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and both test controls are low in functional operation"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]",
         "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are handled alike, and no register has a field above bit 23"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# coverage
[[coverage.exclude]]
module = "ibuf_classify"
text = ["(max_frame > LARGEST_FRAME) ? LARGEST_FRAME", "(default_class > TOP_CLASS) ? TOP_CLASS", "(mapped > TOP_CLASS) ? TOP_CLASS"]
reason = "MAX_FRAME above 1536, DEFAULT_CLASS of N or more and PCP_MAP entries of N or more are stored clamped by the register file, so the classifier never receives them"

[[coverage.exclude]]
module = "ibuf_admit"
text = ["enqueue_class > TOP_CLASS"]
reason = "every enqueued cell carries the class chosen by the classifier, which is below NUM_CLASSES because the register file stores class numbers clamped"

[[coverage.exclude]]
module = "ibuf_lane_read"
text = ["marker_spacing < MIN_SPACING"]
reason = "MARKER_SPACING below 128 is stored as 128 by the register file, so the lane read side never receives a smaller spacing"

# power, from the sustained workload; the feed points under the bump pads are in the generated include
[power]
workload = "test=workload"
mode = "func"
# release 2.0 targets, fixed from the analysis of release 1.2's layout e9 before the new build's first layout
[[goal]]
figure = "power_mw"
max = 150.0

[[goal]]
figure = "placed_cells"
max = 116000

[[goal]]
figure = "cell_area_um2"
max = 20433.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
