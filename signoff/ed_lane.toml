include = "signoff/ed_lane.limits.toml"
design = "designs/ed_lane.json"

# the layout that is judged; -D layout=3_3_place points the logic checks at the placed design
[vars]
layout = "6_final"

[files]
synth = "build/ed_lane/1_synth.v"
def = "build/ed_lane/$layout.def"
gds = "build/ed_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ed_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ed_lane_shift.sdc"]

# lane to top budgets, half a core cycle on each side of the pins
[[timing.port]]
name = ["cfg_*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = ["status_*", "event_*"]
modes = ["func"]
output_ns = [0.0, 0.37]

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

# memories of the top's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# input fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray"]
reason = "Gray-coded write pointer into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
reason = "Gray-coded read pointer back into the forwarded domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_toggle"]
reason = "a toggle for each word dropped at a full fifo, turned into a pulse on the core side"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "fifo words, read only once the synchronized write pointer has passed them"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fwd_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through a reset synchronizer in each domain it clears"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains between these ports"
