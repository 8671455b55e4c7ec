include = ["signoff/dalkeith_ibuf.limits.toml", "signoff/bumps.toml", "signoff/dalkeith_ibuf_eco2.except.toml"]
design = "build/eco2/design.json"
patience = 3

[vars]
results = "build/flow/results/asap7/dalkeith_ibuf/eco2"
start = "build/flow/results/asap7/dalkeith_ibuf/eco1"
synth = "build/flow/synth/eco2/dalkeith_ibuf.v"

[files]
synth = "$synth"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Release 1.2 is release 1.1's routed database (layout e5) with the refusal patch taken in. Only the patch's new
# registers join the clock tree, and only the registers that it removes and the cells that it leaves without a load
# leave the placement.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The except list, generated into its own include, names the 16 registers that the patch adds (each packer's count of cells between grant and decision and its killed-head flag, and admission's decision of each port), which join their nearest clock leaf and chain, the 12 registers that it removes (each packer's four-cycle refusal window), which leave their leaf and chain, and the gates that fed only the cones that the patch replaced, which the stage sweeps."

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
# Targets of the second ECO, derived in the record of release 1.2 (runs/eco2.rst) from the patch's cones and sweep,
# with no start cell moved or resized, and layout e5's figures held within the stated margins.
[[goal]]
figure = "cells_added"
max = 1780

[[goal]]
figure = "cells_removed"
max = 1510

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4100

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "clock_skew_ns"
max = 0.062

[[goal]]
figure = "clock_latency_ns"
max = 0.305

[[goal]]
figure = "port_skew_ns"
max = 0.024

[[goal]]
figure = "clock_slew_ps"
max = 48.9

[[goal]]
figure = "ir_drop_pct"
max = 2.2

[[goal]]
figure = "power_mw"
max = 222.6

[[goal]]
figure = "bench_latency_worst_ns"
max = 32.594
