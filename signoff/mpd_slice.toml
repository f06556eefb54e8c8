include = "signoff/mpd_slice.limits.toml"
design = "designs/mpd_slice.json"

# A placed layout can be judged in place of the final one with -D layout=placed.
[vars]
layout = "final"

[files]
synth = "build/mpd_slice/synth.v"
def = "build/mpd_slice/$layout.def"
gds = "build/mpd_slice/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mpd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpd_slice_shift.sdc"]

# PORTS
# Every port towards the top keeps 700 ps outside, the top's 70% of the core
# period. The ingress keeps 5190 ps, from the top's 2.8 ns input delay and
# the same split of what is left. Shift keeps the functional budgets, and the
# chains keep 70% of the shift period outside.
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 5.19]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "fr_*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "hr_*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "cs_*"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "cfg_*"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x128"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray"]
to = ["u_ingress.u_write_sync.stage1"]
reason = "Gray write pointer of the ingress FIFO into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray"]
to = ["u_ingress.u_read_sync.stage1"]
reason = "Gray read pointer of the ingress FIFO into the front-end domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.overrun_fe"]
to = ["u_ingress.u_overrun_sync.stage1"]
reason = "sticky overrun flag of the front-end side, reported on st_overrun"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_entry[*].word"]
reason = "FIFO words, read in the core domain only at entries that the synchronized write pointer has announced"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "held by the tester in each mode, at 0 in func and at 1 in shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after the first global placement"
