# Release 1.1: the look-latency ECO on release 1.0.1's routed top. The
# frozen exceptions are written by the ECO stage (scripts/eco_frozen.py).
include = ["signoff/rxp_top_eco1.limits.toml", "$frozen_exceptions"]
name = "rxp_top_eco1"
design = "designs/rxp_top_eco1.json"
# The release 1.1 look map's 256-bit registers take the bench's twelve runs
# from about 24 s to about 50 s on this machine, which the gate-level and
# mutant runs repeat.
patience = 2

[vars]
frozen_exceptions = "build/eco1/frozen.toml"

[files]
synth = "build/eco1/synth/1_2_yosys.v"
def = "build/rxp_top/results/asap7/rxp_top/eco1/6_final.def"
gds = "build/rxp_top/results/asap7/rxp_top/eco1/6_final.gds"

# FROZEN
# Everything of release 1.0.1's top stays but the patch's own cells: the
# gates and registers that it removed, the few cells that its repair
# resized and the legalizer moved, and the new registers with their leaf
# buffers on the clock tree, each group listed with its reason in the
# generated file above.
[frozen]
start = "build/rxp_top/results/asap7/rxp_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes the look map and the ring index's arbitration of the routed top, and nothing else"

# ECO TARGETS
# The bound of the look latency from the asking op (Look latency (release
# 1.1), "Bound"), the cells that the ECO may add (twice the estimate of
# 16,000 there), and the minimum-size rate that the removed scan held back.
[[goal]]
figure = "bench_max_look_latency_cycles"
max = 11298

[[goal]]
figure = "cells_added"
max = 32000

[[goal]]
figure = "bench_minsize_gbps"
min = 300.0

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
# The routed slice's abstract, with one timing view for each corner, each
# written in a session of its own.
[[macro]]
name = "rxp_slice"
lef = "build/rxp_slice/results/asap7/rxp_slice/base/rxp_slice.lef"
gds = "build/rxp_slice/results/asap7/rxp_slice/base/6_final.gds"
lib = { slow = "build/rxp_slice/results/asap7/rxp_slice/base/rxp_slice_slow.lib", typical = "build/rxp_slice/results/asap7/rxp_slice/base/rxp_slice_typ.lib", fast = "build/rxp_slice/results/asap7/rxp_slice/base/rxp_slice_fast.lib" }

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
names = ["cp_data"]
reason = "a completion carries at most two descriptors, in 64-bit lanes 0 and 1, and the fields of a configuration packet end at bit 86, so cp_data[255:128] is never read"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
gated_by = ["u_clock_control.scan_en_sample"]
reason = "the TAP's BIST start bit reaches clk through the two-stage rxp_sync in the BIST control; its second stage is a scan flop, whose scan enable selects the chain's data only in shift"

[[crossing]]
scheme = "other"
from = ["u_tap.bist_start"]
modes = ["capture"]
reason = "in capture the start synchronizer's second stage, a scan flop, keeps its chain neighbour on the scan input behind the sampled scan enable, which is low while the groups capture; the tester starts no BIST in capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.done_flag", "u_bist_control.pass_flag", "u_bist_control.busy_flag", "u_bist_control.fail_flags"]
to = ["u_tap.g_status_sync[*].u_status_sync.first_stage"]
reason = "the BIST status bits reach tck through one two-stage rxp_sync each, and hold still from the end of a BIST run until the next start, while the TAP reads them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "rst_n is asserted asynchronously and released through rxp_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_start", "u_tap.dr_shift", "u_tap.instruction", "u_tap.ir_shift", "u_tap.state", "u_tap.tdo"]
reason = "trst_n is the TAP's asynchronous reset of IEEE 1149.1, which clears every TAP register directly, and the constraints bound its release to one tck period"

# SCAN
[[inserted]]
hold = { scan_en = 0, "scan_en_flops_buffer/A" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low, and the top's scan flops take the clock control's sampled scan enable through a buffer that the scan swap adds, held low as the port is"

# POWER
[power]
mode = "func"
workload = "test=peak,seed=1"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# The bumps' feed points below are generated by scripts/bump_sources.py from
# the top's DEF (--width 168 --height 731); rerun it when the mesh moves.
sources.VDD = [["M9", 15.680, 9.500], ["M9", 15.680, 15.500], ["M9", 15.680, 21.500], ["M9", 5.680, 9.500], ["M9", 5.680, 15.500], ["M9", 5.680, 21.500], ["M9", 115.680, 9.500], ["M9", 115.680, 15.500], ["M9", 115.680, 21.500], ["M9", 105.680, 9.500], ["M9", 105.680, 15.500], ["M9", 105.680, 21.500], ["M9", 65.680, 59.500], ["M9", 65.680, 65.500], ["M9", 65.680, 71.500], ["M9", 55.680, 59.500], ["M9", 55.680, 65.500], ["M9", 55.680, 71.500], ["M9", 165.680, 59.500], ["M9", 165.680, 65.500], ["M9", 165.680, 71.500], ["M9", 155.680, 59.500], ["M9", 155.680, 65.500], ["M9", 155.680, 71.500], ["M9", 15.680, 109.500], ["M9", 15.680, 115.500], ["M9", 15.680, 121.500], ["M9", 5.680, 109.500], ["M9", 5.680, 115.500], ["M9", 5.680, 121.500], ["M9", 115.680, 109.500], ["M9", 115.680, 115.500], ["M9", 115.680, 121.500], ["M9", 105.680, 109.500], ["M9", 105.680, 115.500], ["M9", 105.680, 121.500], ["M9", 65.680, 159.500], ["M9", 65.680, 165.500], ["M9", 65.680, 171.500], ["M9", 55.680, 159.500], ["M9", 55.680, 165.500], ["M9", 55.680, 171.500], ["M9", 165.680, 159.500], ["M9", 165.680, 165.500], ["M9", 165.680, 171.500], ["M9", 155.680, 159.500], ["M9", 155.680, 165.500], ["M9", 155.680, 171.500], ["M9", 15.680, 209.500], ["M9", 15.680, 215.500], ["M9", 15.680, 221.500], ["M9", 5.680, 209.500], ["M9", 5.680, 215.500], ["M9", 5.680, 221.500], ["M9", 115.680, 209.500], ["M9", 115.680, 215.500], ["M9", 115.680, 221.500], ["M9", 105.680, 209.500], ["M9", 105.680, 215.500], ["M9", 105.680, 221.500], ["M9", 65.680, 259.500], ["M9", 65.680, 265.500], ["M9", 65.680, 271.500], ["M9", 55.680, 259.500], ["M9", 55.680, 265.500], ["M9", 55.680, 271.500], ["M9", 165.680, 259.500], ["M9", 165.680, 265.500], ["M9", 165.680, 271.500], ["M9", 155.680, 259.500], ["M9", 155.680, 265.500], ["M9", 155.680, 271.500], ["M9", 15.680, 309.500], ["M9", 15.680, 315.500], ["M9", 15.680, 321.500], ["M9", 5.680, 309.500], ["M9", 5.680, 315.500], ["M9", 5.680, 321.500], ["M9", 115.680, 309.500], ["M9", 115.680, 315.500], ["M9", 115.680, 321.500], ["M9", 105.680, 309.500], ["M9", 105.680, 315.500], ["M9", 105.680, 321.500], ["M9", 65.680, 359.500], ["M9", 65.680, 365.500], ["M9", 65.680, 371.500], ["M9", 55.680, 359.500], ["M9", 55.680, 365.500], ["M9", 55.680, 371.500], ["M9", 165.680, 359.500], ["M9", 165.680, 365.500], ["M9", 165.680, 371.500], ["M9", 155.680, 359.500], ["M9", 155.680, 365.500], ["M9", 155.680, 371.500], ["M9", 15.680, 409.500], ["M9", 15.680, 415.500], ["M9", 15.680, 421.500], ["M9", 5.680, 409.500], ["M9", 5.680, 415.500], ["M9", 5.680, 421.500], ["M9", 115.680, 409.500], ["M9", 115.680, 415.500], ["M9", 115.680, 421.500], ["M9", 105.680, 409.500], ["M9", 105.680, 415.500], ["M9", 105.680, 421.500], ["M9", 65.680, 459.500], ["M9", 65.680, 465.500], ["M9", 65.680, 471.500], ["M9", 55.680, 459.500], ["M9", 55.680, 465.500], ["M9", 55.680, 471.500], ["M9", 165.680, 459.500], ["M9", 165.680, 465.500], ["M9", 165.680, 471.500], ["M9", 155.680, 459.500], ["M9", 155.680, 465.500], ["M9", 155.680, 471.500], ["M9", 15.680, 509.500], ["M9", 15.680, 515.500], ["M9", 15.680, 521.500], ["M9", 5.680, 509.500], ["M9", 5.680, 515.500], ["M9", 5.680, 521.500], ["M9", 115.680, 509.500], ["M9", 115.680, 515.500], ["M9", 115.680, 521.500], ["M9", 105.680, 509.500], ["M9", 105.680, 515.500], ["M9", 105.680, 521.500], ["M9", 65.680, 559.500], ["M9", 65.680, 565.500], ["M9", 65.680, 571.500], ["M9", 55.680, 559.500], ["M9", 55.680, 565.500], ["M9", 55.680, 571.500], ["M9", 165.680, 559.500], ["M9", 165.680, 565.500], ["M9", 165.680, 571.500], ["M9", 155.680, 559.500], ["M9", 155.680, 565.500], ["M9", 155.680, 571.500], ["M9", 15.680, 609.500], ["M9", 15.680, 615.500], ["M9", 15.680, 621.500], ["M9", 5.680, 609.500], ["M9", 5.680, 615.500], ["M9", 5.680, 621.500], ["M9", 115.680, 609.500], ["M9", 115.680, 615.500], ["M9", 115.680, 621.500], ["M9", 105.680, 609.500], ["M9", 105.680, 615.500], ["M9", 105.680, 621.500], ["M9", 65.680, 659.500], ["M9", 65.680, 665.500], ["M9", 65.680, 671.500], ["M9", 55.680, 659.500], ["M9", 55.680, 665.500], ["M9", 55.680, 671.500], ["M9", 165.680, 659.500], ["M9", 165.680, 665.500], ["M9", 165.680, 671.500], ["M9", 155.680, 659.500], ["M9", 155.680, 665.500], ["M9", 155.680, 671.500], ["M9", 15.680, 709.500], ["M9", 15.680, 715.500], ["M9", 15.680, 721.500], ["M9", 5.680, 709.500], ["M9", 5.680, 715.500], ["M9", 5.680, 721.500], ["M9", 115.680, 709.500], ["M9", 115.680, 715.500], ["M9", 115.680, 721.500], ["M9", 105.680, 709.500], ["M9", 105.680, 715.500], ["M9", 105.680, 721.500]]
sources.VSS = [["M9", 63.080, 9.500], ["M9", 63.080, 15.500], ["M9", 63.080, 21.500], ["M9", 53.080, 9.500], ["M9", 53.080, 15.500], ["M9", 53.080, 21.500], ["M9", 163.080, 9.500], ["M9", 163.080, 15.500], ["M9", 163.080, 21.500], ["M9", 153.080, 9.500], ["M9", 153.080, 15.500], ["M9", 153.080, 21.500], ["M9", 13.080, 59.500], ["M9", 13.080, 65.500], ["M9", 13.080, 71.500], ["M9", 3.080, 59.500], ["M9", 3.080, 65.500], ["M9", 3.080, 71.500], ["M9", 113.080, 59.500], ["M9", 113.080, 65.500], ["M9", 113.080, 71.500], ["M9", 103.080, 59.500], ["M9", 103.080, 65.500], ["M9", 103.080, 71.500], ["M9", 63.080, 109.500], ["M9", 63.080, 115.500], ["M9", 63.080, 121.500], ["M9", 53.080, 109.500], ["M9", 53.080, 115.500], ["M9", 53.080, 121.500], ["M9", 163.080, 109.500], ["M9", 163.080, 115.500], ["M9", 163.080, 121.500], ["M9", 153.080, 109.500], ["M9", 153.080, 115.500], ["M9", 153.080, 121.500], ["M9", 13.080, 159.500], ["M9", 13.080, 165.500], ["M9", 13.080, 171.500], ["M9", 3.080, 159.500], ["M9", 3.080, 165.500], ["M9", 3.080, 171.500], ["M9", 113.080, 159.500], ["M9", 113.080, 165.500], ["M9", 113.080, 171.500], ["M9", 103.080, 159.500], ["M9", 103.080, 165.500], ["M9", 103.080, 171.500], ["M9", 63.080, 209.500], ["M9", 63.080, 215.500], ["M9", 63.080, 221.500], ["M9", 53.080, 209.500], ["M9", 53.080, 215.500], ["M9", 53.080, 221.500], ["M9", 163.080, 209.500], ["M9", 163.080, 215.500], ["M9", 163.080, 221.500], ["M9", 153.080, 209.500], ["M9", 153.080, 215.500], ["M9", 153.080, 221.500], ["M9", 13.080, 259.500], ["M9", 13.080, 265.500], ["M9", 13.080, 271.500], ["M9", 3.080, 259.500], ["M9", 3.080, 265.500], ["M9", 3.080, 271.500], ["M9", 113.080, 259.500], ["M9", 113.080, 265.500], ["M9", 113.080, 271.500], ["M9", 103.080, 259.500], ["M9", 103.080, 265.500], ["M9", 103.080, 271.500], ["M9", 63.080, 309.500], ["M9", 63.080, 315.500], ["M9", 63.080, 321.500], ["M9", 53.080, 309.500], ["M9", 53.080, 315.500], ["M9", 53.080, 321.500], ["M9", 163.080, 309.500], ["M9", 163.080, 315.500], ["M9", 163.080, 321.500], ["M9", 153.080, 309.500], ["M9", 153.080, 315.500], ["M9", 153.080, 321.500], ["M9", 13.080, 359.500], ["M9", 13.080, 365.500], ["M9", 13.080, 371.500], ["M9", 3.080, 359.500], ["M9", 3.080, 365.500], ["M9", 3.080, 371.500], ["M9", 113.080, 359.500], ["M9", 113.080, 365.500], ["M9", 113.080, 371.500], ["M9", 103.080, 359.500], ["M9", 103.080, 365.500], ["M9", 103.080, 371.500], ["M9", 63.080, 409.500], ["M9", 63.080, 415.500], ["M9", 63.080, 421.500], ["M9", 53.080, 409.500], ["M9", 53.080, 415.500], ["M9", 53.080, 421.500], ["M9", 163.080, 409.500], ["M9", 163.080, 415.500], ["M9", 163.080, 421.500], ["M9", 153.080, 409.500], ["M9", 153.080, 415.500], ["M9", 153.080, 421.500], ["M9", 13.080, 459.500], ["M9", 13.080, 465.500], ["M9", 13.080, 471.500], ["M9", 3.080, 459.500], ["M9", 3.080, 465.500], ["M9", 3.080, 471.500], ["M9", 113.080, 459.500], ["M9", 113.080, 465.500], ["M9", 113.080, 471.500], ["M9", 103.080, 459.500], ["M9", 103.080, 465.500], ["M9", 103.080, 471.500], ["M9", 63.080, 509.500], ["M9", 63.080, 515.500], ["M9", 63.080, 521.500], ["M9", 53.080, 509.500], ["M9", 53.080, 515.500], ["M9", 53.080, 521.500], ["M9", 163.080, 509.500], ["M9", 163.080, 515.500], ["M9", 163.080, 521.500], ["M9", 153.080, 509.500], ["M9", 153.080, 515.500], ["M9", 153.080, 521.500], ["M9", 13.080, 559.500], ["M9", 13.080, 565.500], ["M9", 13.080, 571.500], ["M9", 3.080, 559.500], ["M9", 3.080, 565.500], ["M9", 3.080, 571.500], ["M9", 113.080, 559.500], ["M9", 113.080, 565.500], ["M9", 113.080, 571.500], ["M9", 103.080, 559.500], ["M9", 103.080, 565.500], ["M9", 103.080, 571.500], ["M9", 63.080, 609.500], ["M9", 63.080, 615.500], ["M9", 63.080, 621.500], ["M9", 53.080, 609.500], ["M9", 53.080, 615.500], ["M9", 53.080, 621.500], ["M9", 163.080, 609.500], ["M9", 163.080, 615.500], ["M9", 163.080, 621.500], ["M9", 153.080, 609.500], ["M9", 153.080, 615.500], ["M9", 153.080, 621.500], ["M9", 13.080, 659.500], ["M9", 13.080, 665.500], ["M9", 13.080, 671.500], ["M9", 3.080, 659.500], ["M9", 3.080, 665.500], ["M9", 3.080, 671.500], ["M9", 113.080, 659.500], ["M9", 113.080, 665.500], ["M9", 113.080, 671.500], ["M9", 103.080, 659.500], ["M9", 103.080, 665.500], ["M9", 103.080, 671.500], ["M9", 63.080, 709.500], ["M9", 63.080, 715.500], ["M9", 63.080, 721.500], ["M9", 53.080, 709.500], ["M9", 53.080, 715.500], ["M9", 53.080, 721.500], ["M9", 163.080, 709.500], ["M9", 163.080, 715.500], ["M9", 163.080, 721.500], ["M9", 153.080, 709.500], ["M9", 153.080, 715.500], ["M9", 153.080, 721.500]]
