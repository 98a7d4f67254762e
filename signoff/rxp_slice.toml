include = "signoff/rxp_slice.limits.toml"
design = "designs/rxp_slice.json"

[files]
synth = "build/rxp_slice/results/asap7/rxp_slice/base/1_2_yosys.v"
def = "build/rxp_slice/results/asap7/rxp_slice/base/6_final.def"
gds = "build/rxp_slice/results/asap7/rxp_slice/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# PORT BUDGETS
# West and east ports face the top's port registers within about 30 um, and
# the north ports the register stage beside the slice, about 80 um away.
[[timing.port]]
name = "*"
input_ns = [0.020, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "fl_*"
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]
load_ff = 15

[[timing.port]]
name = "qr_*"
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]
load_ff = 15

[[timing.port]]
name = "bist_*"
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]
load_ff = 15

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.450]
load_ff = 15

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxp_slice_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxp_slice_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxp_slice_shift.sdc"]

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
