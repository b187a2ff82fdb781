include = ["signoff/sweetpea_fast.limits.toml", "signoff/bumps.toml"]
name = "sweetpea_fast"

# The fast grade: the base grade's function laid out at 855 ps in the same
# outline. The design description and the synthesized netlist are those of
# the copy with the fast grade's patches and the repair.
design = "build/fast/src/design.json"

[files]
synth = "build/fast/synth/sweetpea.v"
def = "build/fast/spares/6_final.def"
gds = "build/fast/spares/6_final.gds"

# Simulate the macro with our own model, because the kit's model ORs a write
# into the old word and returns X while ce_in is low.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sweetpea_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sweetpea_fast_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sweetpea_fast_mbist.sdc"]

# committed views of the fast grade against the ones just built
[[rebuilt]]
committed = "views/fast/sweetpea.lef"
built = "build/fast/views/sweetpea.lef"

[[rebuilt]]
committed = "views/fast/sweetpea_ss.lib"
built = "build/fast/views/sweetpea_ss.lib"

[[rebuilt]]
committed = "views/fast/sweetpea_ff.lib"
built = "build/fast/views/sweetpea_ff.lib"

[[rebuilt]]
committed = "views/fast/sweetpea_func.sdc"
built = "build/fast/views/sweetpea_func.sdc"

[[rebuilt]]
committed = "views/fast/sweetpea_shift.sdc"
built = "build/fast/views/sweetpea_shift.sdc"

[[rebuilt]]
committed = "views/fast/sweetpea_mbist.sdc"
built = "build/fast/views/sweetpea_mbist.sdc"

# structure
[[allow]]
what = "unread_input"
names = ["tile_data[12]", "tile_data[13]", "tile_data[14]", "tile_data[15]", "tile_data[28]", "tile_data[29]", "tile_data[30]", "tile_data[31]", "tile_data[44]", "tile_data[45]", "tile_data[46]", "tile_data[47]", "tile_data[60]", "tile_data[61]", "tile_data[62]", "tile_data[63]", "tile_data[76]", "tile_data[77]", "tile_data[78]", "tile_data[79]", "tile_data[92]", "tile_data[93]", "tile_data[94]", "tile_data[95]", "tile_data[108]", "tile_data[109]", "tile_data[110]", "tile_data[111]", "tile_data[124]", "tile_data[125]", "tile_data[126]", "tile_data[127]"]
reason = "the top four bits of each 16-bit tile slot carry no sample and are zero by the interface"

# scan flops and their enable come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q", "u_ring_node.req_q"]
reason = "four-phase request and acknowledge between the ring node and the registers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.meta_q", "u_ring_node.u_ring_reset_sync.sync_q"]
reason = "ring reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta_q", "u_reset_sync.sync_q", "u_ring_node.core_reset_meta_q"]
reason = "core reset, released through its synchronizer; it also sets the first flop of the ring side's core-reset flag"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["tile_shut_q", "result_open_q"]
reason = "the core reset shuts both stream handshakes at once through two flops of their own; each is set again only from the synchronized reset, one edge after its release, so at the asynchronous release its input still equals its reset value and no unsettled level can reach a port"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in shift and capture test_mode bypasses both reset synchronizers, and the tester drives rst_n and ring_rst_n as levels held through the patterns, so both resets reach the registers' reset logic directly"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_reset_flag_q"]
reason = "the ring side's core-reset flag, which the registers see through a two-flop synchronizer before they take a request after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
to = ["u_ring_node.captured_q"]
reason = "read data held by the core while its acknowledge is high; the ring node captures them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_address_q", "u_ring_node.req_wdata_q", "u_ring_node.req_write_q"]
reason = "address, write data and direction held by the ring node while its request is high; the registers use them only after the synchronized request"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# The team's release margins at 855 ps, and the fast grade's own cell bound,
# derived in the specification (section "Fast grade sizes"). Standard-cell and
# idle power, skew, the VT mix and the spare coverage are held by the own checks.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_mbist_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min = 0.005

[[goal]]
figure = "placed_cells"
max = 62505

[frozen]
start = "build/base/spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """The fast grade drops into the base grade's place in the SoC floorplan, \
so its ports, pin places, pin order and outline are the base grade's, both \
taken from the same table of release 1.4's pins. Everything inside the \
outline is a layout of its own: cells, clock tree and wiring, and the \
floorplan check holds the macro places, orientations and keep-outs."""
