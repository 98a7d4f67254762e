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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# POWER
[power]
mode = "func"
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
