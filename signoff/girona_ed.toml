include = "signoff/girona_ed.limits.toml"
design = "designs/girona_ed.json"

# the layout that is judged; -D layout=3_3_place points the logic checks at the placed design
[vars]
layout = "6_final"

[files]
synth = "build/girona_ed/1_synth.v"
def = "build/girona_ed/$layout.def"
gds = "build/girona_ed/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/girona_ed_func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/girona_ed_shift.sdc"]
corners = ["SS_shift", "FF_shift"]

# The kit's corners, and the slow and fast corners again for the shift mode, in which the lanes are timed by
# their views written from the lane's shift constraints.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "SS_shift"
role = "slow"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/*_LVT_SS_nldm_2*", "$FLOW_HOME/platforms/asap7/lib/NLDM/*_RVT_SS_nldm_2*",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/*_SLVT_SS_nldm_2*"]

[[corner]]
name = "FF_shift"
role = "fast"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/*_LVT_FF_nldm_2*", "$FLOW_HOME/platforms/asap7/lib/NLDM/*_RVT_FF_nldm_2*",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/*_SLVT_FF_nldm_2*"]

# chain ends in the functional mode, a tenth of their own domain's cycle outside
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.07]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.07]

# tester window on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.5, 2.0]
output_ns = [0.0, 2.0]

# lane partition, timed by the lane's view of each corner's mode
[[macro]]
name = "ed_lane"
lef = "build/ed_lane/ed_lane.lef"
gds = "build/ed_lane/6_final.gds"
lib = { SS = "build/ed_lane/ed_lane_SS_func.lib", TT = "build/ed_lane/ed_lane_TT_func.lib", FF = "build/ed_lane/ed_lane_FF_func.lib", SS_shift = "build/ed_lane/ed_lane_SS_shift.lib", FF_shift = "build/ed_lane/ed_lane_FF_shift.lib" }

# memories
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# register bridge
[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_address", "u_bridge.request_write_data"]
reason = "request fields, held from before the request is raised until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_read_data"]
reason = "read data, held from before the acknowledge is raised until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "request level into the core half"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.armed", "u_bridge.acknowledge"]
reason = "ready and acknowledge levels back into the host half"

# reset synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fwd_rst_n_*"]
to = ["u_lane_*"]
modes = ["func"]
reason = "the lanes release these resets through reset synchronizers of their own, which the lane's sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane_*.scan_in"]
modes = ["func"]
reason = "a lane's scan inputs reach only its scan flops' scan inputs, which scan_en at 0 leaves unselected in the functional mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts at once and is released through a reset synchronizer in each domain it clears"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains between these ports"

# inputs that the AHB-Lite slave does not read
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave takes no bursts, so SEQ and NONSEQ transfers are alike and htrans[0] is not read; no register field lies above bit 25, so hwdata[31:26] are not read"

# The block is laid out anew from its own synthesis, with release 1.1's outline, ports, pin places and pin order,
# so that its abstract stays release 1.1's for the chip.
[frozen]
start = "build/release-1.1/girona_ed/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block of this release keeps release 1.1's abstract"
