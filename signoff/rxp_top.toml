include = "signoff/rxp_top.limits.toml"
design = "designs/rxp_top.json"

[files]
synth = "build/rxp_top/results/asap7/rxp_top/base/1_2_yosys.v"
def = "build/rxp_top/results/asap7/rxp_top/base/6_final.def"
gds = "build/rxp_top/results/asap7/rxp_top/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# PORT BUDGETS
# The locked budgets hold in func and capture; shift mode keeps the same
# external delays, and every other port sees the chip's own registers.
[[timing.port]]
name = "pl_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "hw_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dr_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cp_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# HARDENED SLICE
[[macro]]
name = "rxp_slice"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxp_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxp_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxp_top_shift.sdc"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["pl_len"]
reason = "a packet ends at pl_eop, so only the byte count of its last beat, pl_len[4:0], is read"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# POWER
[power]
mode = "func"
workload = "test=peak,seed=1"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
